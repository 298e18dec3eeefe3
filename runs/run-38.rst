.. ===========================================================================
.. run-38.rst : antenna ratios in the GDS and the SRAM pin diodes
.. ===========================================================================

=====================================================
Run 38: Antenna Ratios in the GDS and SRAM Pin Diodes
=====================================================

The router's antenna check reads the SRAM abstract, which holds none of the
metal and gates inside the macro, and the PDK's antenna deck takes a diode
anywhere on a net as protection. Neither sees a gate inside an SRAM whose
net reaches a diode only through a higher metal. ``make antenna-gds`` runs
the deck with a diode counted only from the layer that joins it to the gate
(Deming-LPM Specification, section 11.3).

1. Release 1.4's layout
=======================

A0 was rebuilt from a clean clone of commit 5e5181d (``make gds``, eight
threads). Its final DEF equals run-37's (md5 705d34d3...). The check took
10 minutes at four threads and failed on five nets, two gates each, all
inside ``u_label``:

.. code-block:: text

   antenna-gds: Ant.b gate at (468.95 167.42), ratio 255.8 from Metal4
   antenna-gds: Ant.b gate at (491.90 171.87), ratio 239.9 from Metal4
   antenna-gds: Ant.b gate at (468.95 171.87), ratio 232.3 from Metal4
   antenna-gds: Ant.b gate at (198.72 205.47), ratio 202.6 from Metal2
   antenna-gds: Ant.b gate at (468.95 175.82), ratio 201.4 from Metal4
   antenna-gds: FAIL, 10 gates over the limit, 44 markers

The markers are gate outlines, so the check names no net. Stepping A1 is
A0 through Contact and was not checked in this state.

2. Fix
======

Before global route, each SRAM input on a logic net takes an antenna diode
in the free site nearest its pin, in the first rows beyond the pin edge, and
each gate that an SRAM output drives takes one beside it (660 and 544
diodes, Deming-LPM Specification, section 3.4). Each diode names its pin,
and the ECO stage and the A1 change put it back on its pin's net wherever a
cell has come between them. In this run one hold buffer of global route did
so, and the ECO stage reported ``Diode sram_diode_443 back on
u_node5/net15625``.

3. Build
========

Commit 2cf5519 was cloned afresh and built with ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads a flow. It took 120 minutes and
ended with exit status 2. The layouts reached GDS, and the GDS check passed
where it ran:

.. code-block:: text

   antenna-gds: .../deming_lpm/base/6_final.gds, 31 rules
   antenna-gds: PASS, no antenna marker
   antenna-gds: .../deming_lpm_compact/base/6_final.gds, 31 rules
   antenna-gds: PASS, no antenna marker

The checks of A0 and A1 were run by hand after the build (15 and 13
minutes at four and three threads), and A1 also gave ``PASS, no antenna
marker``.
Sign-off gave A0 setup +0.413 ns and hold +0.025 ns. Four faults failed the
run:

* ``lock`` failed on all three layouts, since the commit had changed the
  testbench, which is locked. The testbench was restored, and the missing
  case went into a test of its own (``make label-range``).
* The background GDS checks of A0 and A1 did not run. Each was a second
  make in the build folder, and the two makes raced on a stage stamp
  (``rm: cannot remove .../synth.md5.new``). ``make signoff`` now calls the
  script directly.
* The floorplan check failed on the final databases of A0 (44 cells) and
  the derivative (62 cells in pin keep-outs), tie cells and repair buffers
  in the first row beyond a pin edge. ``clear_blockage`` read the outline
  of a blockage after destroying it, so each cut kept only its first piece
  and opened the rest of the row. It now copies the outline first. The same
  procedure placed the clock repeaters of the strips and lane windows.
* The derivative missed setup by 0.064 ns on one path of group all, from
  ``u_key_queue/used[3]`` to ``u_cmd_core/credit_over_seen``:

.. code-block:: text

   Routed: setup 0.017 ns, hold 0.011 ns
   Setup repaired: setup 0.074 ns, hold -0.125 ns
   fail setup/func/slow_1p08V_125C: -0.0643 ns (at least 0), u_key_queue/used[3]$_SDFF_PP0_/Q to u_cmd_core/credit_over_seen$_SDFF_PP0_/D

The path lost 0.14 ns from the ECO's repaired slack to sign-off, through
the nets that the repair and the ECO's reroute touched. The derivative's
ECO now repairs setup to a margin of 0.25 ns. Run again on run-38's routed
database with that margin alone, its ECO stage read +0.252 ns after repair
and sign-off's slack group read +0.309 ns setup and +0.030 ns hold.

A0's ECO stage printed ``Weak drivers: setup -7.211 ns`` between its repair
steps, where run-37 printed +0.332 ns. The figure comes before the new
buffers' nets are routed and extracted, and sign-off of the same layout read
+0.413 ns, so it was not pursued.

4. Figures
==========

The table below compares the layouts with release 1.4 (run-37). A1's
antenna check gave 0 gates in run-38 too.

=====================  ============  ============  ============  ============
Figure                 A0 run-37     A0 run-38     compact 37    compact 38
=====================  ============  ============  ============  ============
setup slack            +0.378 ns     +0.413 ns     +0.083 ns     -0.064 ns
hold slack             +0.021 ns     +0.025 ns     +0.042 ns     +0.029 ns
utilization            53.3%         53.9%         58.1%         58.8%
GDS antenna gates      10            0             not run       0
=====================  ============  ============  ============  ============

``make antenna-gds-bad`` was run afterwards on A0's GDS. It took out all
1,442 antenna diodes, and the check failed as it must:

.. code-block:: text

   antenna-gds: FAIL, 189 gates over the limit, 666 markers
   antenna-gds-bad: PASS, the GDS without diodes failed

Not run: the spare map and the pictures, since the layouts were built
again in run-39.
