.. ===========================================================================
.. run-05.rst : first whole sign-off run
.. ===========================================================================

======================================
Run 05: First Whole Sign-Off Run
======================================

The flow ran from placement to the views at commit 5b058f1 (RTL of the
freeze, 610d5a6) in 36.5 minutes at eight threads, and
``signoff run signoff/deming_lpm.toml`` judged the result with every check in
both modes at the three corners in 23.3 minutes. The verdict was
SIGNOFF FAIL, with the lines below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 22 s
   FAIL  electrical   11 of 19 items passed, 86 s
   FAIL  slack        38 of 39 items passed, 88 s
   FAIL  clocks       14 of 16 items passed, 181 s
   FAIL  lvs          10 of 11 items passed, 566 s
   FAIL  drc          3 of 17 items passed, 1392 s
   SIGNOFF FAIL deming_lpm (not signed off): 23 passed; failed: structure,
   drc, lvs, slack, clocks, electrical, record

The 23 checks that passed include the bench on RTL and on both netlists from
random starts, coverage (100% of lines and branches), mutants (30 of 30, 18
of 20), equivalence of the final netlist with synthesis, RTL against the
final netlist, crossings, placement, routing (no marker, no open, no short),
antennas, the power grid, power (30.9 mW on the workload) and static IR drop
(0.65%, 7.8 mV, against 3%). Hold was met in both modes at every corner
(worst +0.035 ns, fast corner).

The figures by mode and corner are listed below (ns).

======  =====================  =========  =========
Mode    Corner                 Setup      Hold
======  =====================  =========  =========
func    slow_1p08V_125C        -1.191     +0.151
func    typ_1p20V_25C          +1.910     +0.089
func    fast_1p32V_m40C        +2.881     +0.035
shift   slow_1p08V_125C        +3.386     +0.151
shift   typ_1p20V_25C          +5.267     +0.089
shift   fast_1p32V_m40C        +6.279     +0.035
======  =====================  =========  =========

An earlier whole run on the database of run-04 could not read the final
netlist: nets made by the write-bus and ECO scripts had their buffers' names
(``crossing_0__025_``), so the equivalence, gate-level, structure, crossing
and power checks stopped, and 106 nets had no parasitics. Their setup
figure of +0.561 ns came from that gap. Commit 5b058f1 named the nets apart.

Failures and causes
===================

* ``structure``: the reserved key bits 19:2 are unread inputs, as the
  interface specifies. They are now listed under ``[[allow]]`` with that
  reason (commit fc4be3d).
* ``slack``: 30 endpoints of ``u_readback/near_word`` miss by up to 1.191 ns.
  The path starts at ``u_cmd_core/wr_table`` in channel 2 and crosses the
  east lane into the read-back select. The table number is held for the
  whole command, so commit 4ded005 gives the select a local copy one edge
  later.
* ``clocks``: clock-pin slew at the typical corner reaches 690 ps at 116 of
  4,488 pins (limit 150 ps). Level-5 buffers of the core_clk tree in channel 1
  drive leaf buffers and spare flops in channel 2 through the lane without a
  repeater.
* ``electrical``: the routing ECO's hold delay cells (``write_bus_hold_*``)
  drive whole write-bus nets (443 fF against 300 fF), and five far-side
  buffers see 2.85 ns of slew (limit 2.507 ns).
* ``drc``: 4,403 markers, every one where a cell row abuts a macro outline.
  The rows' Metal1 rails and wells meet the macro's edge shapes (M1.b, M1.e,
  NW.*, pSD.*, NBL.*). The cure is one row of clearance around every macro,
  which moves the strips, the spacer and the pin-edge spare rows.
* ``lvs``: four wires touch the inner Metal1 of four 512x64 macros at their
  pin edges, the same clearance work.
* ``record``: no run has been recorded in ``runs/signoff.csv`` yet.

The project's own checks on the final database gave the results below.

=======================  ======  =============================================
Check                    Result  Figure
=======================  ======  =============================================
utilization              fail    56.6% (limit 56%)
spare area               pass    5.0% of cell area (limit 3%)
spare reach              fail    130.8 um at (1700, 941) (limit 100 um)
scan shift               pass    eight chains, 619 x 6, 618 and 156 flops
four-state reset         pass    control outputs known after reset
clock report             pass    every SRAM clocked before its read register
=======================  ======  =============================================

Every failure stands in ``signoff/pending``.
