.. ===========================================================================
.. run-34.rst : release run of release 1.3
.. ===========================================================================

=====================================================
Run 34: Release Run, Steppings and Compact Derivative
=====================================================

Commit 8403836 was cloned afresh and built with no ``build/`` folder, at
eight threads a flow:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record

The steppings and the compact derivative were built side by side from the
RTL, the A0 ECO, the A1 ECO and the derivative's ECO stage with its clock
rule included. The run took 131 minutes and ended:

.. code-block:: text

   make signoff-compact: the project's own checks passed
   make signoff-compact: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record

1. Steppings
============

Every A0 stage gave run-27's figures again (``Routed: setup -0.920 ns``,
``Weak drivers buffered: 19``), and the A1 ECO placed its gates as in
run-27 (``A1: antenna violations on 0 nets, 0 of them new``, ``rerouted 0
nets outside the touched list``, ``COMPARE PASS``, ``equivalent``, ``XOR
PASS: no front-end layer differs``, and ``xor-bad: PASS``). The final
databases are those of run-27, as listed below. The GDS files differ from
run-27's by md5, since a GDS header holds the time it was written, and
KLayout's ``strmcmp`` found no difference in their content.

=========  ================================  =========================
Stepping   6_final.def md5                   6_final.gds against run-27
=========  ================================  =========================
A0         7b4d9872cfdaa679408f89dc5a911988  equal (``strmcmp``)
A1         e0395dd3ee9636b7d7643834d073146a  equal (``strmcmp``)
=========  ================================  =========================

The ``--record`` runs wrote A0's and A1's rows of ``runs/signoff.csv``
with the figures of run-27, so those rows are unchanged.

2. Compact derivative
=====================

The derivative's final DEF (md5 66a4f90a7b05ec95497674eb1a6d09e7) is the
one that run-33 made by hand from run-32's routed database, so a build from
the committed files reproduces it, the ECO clock rule included. The ECO
stage inserted one hold buffer and moved one register:

.. code-block:: text

   Routed: setup 0.195 ns, hold 0.028 ns
   Clock pin u_level0/read_word[3]$_DFF_P_/CLK (0.027 ns) takes clock_eco_leaf_0 on clknet_2_3_0_clock_gate_u_level0_u_read_gate_net
   Registers moved to a leaf of their own: 1
   Nets routed again: 15

The project's checks on its final database passed:

.. code-block:: text

   NOTE utilization 58.0% (591823 um2 of cells over 1020078 um2 outside macros)
   NOTE spare cells 33229 um2, 5.6% of cell area
   NOTE spare groups 520, farthest core point 99.2 um from one, at (1750.1 1211.3)
   check_floorplan: clean
   SCAN SHIFT PASS: 8 chains shifted (89 s)
   XPROP PASS: control outputs known after reset (6 s)
   Clock pin slew at the slow corner: worst 135 ps at spare_237_3_sg13g2_sdfrbpq_1/CLK, 0 of 4469 pins over 150 ps
   Clock pin slew at the typ corner: worst 96 ps at u_walk2/b_dest[13]$_DFF_P_/CLK, 0 of 4469 pins over 150 ps
   core_clk port regs      1613  worst 0.181 ns from the mean 2.654 (limit 0.300)
   clock_report (typ): every SRAM is clocked no later than its read register

The worst slack by stage and group is listed below, in ns at the slow
corner (``make compact-report-stages`` and ``make
compact-report-signoff-paths``). The routed column is the extraction that
the ECO stage reads, and the sign-off column is the final layout on
sign-off's own slow extraction (``report_paths.tcl`` on
``6_final_signoff_slow.spef``, copied out of sign-off's folder).

==========  ========  ========  ============  ========  ========  ======================
Group       Placed    Tree      Global route  Routed    Sign-off  Global route - routed
==========  ========  ========  ============  ========  ========  ======================
sram_read   +0.469    +0.737    +0.737        +0.756    +0.756    -0.019
walk        +1.592    +0.820    +0.822        +0.706    +0.708    +0.116
key_ride    +0.550    +0.261    +0.355        +0.413    +0.413    -0.058
write_bus   +6.005    +4.769    +4.676        +4.453    +4.453    +0.223
ports_in    +1.530    +0.274    +0.499        +0.351    +0.378    +0.148
ports_out   +3.016    +3.116    +2.997        +2.986    +2.986    +0.011
apb         +5.368    +5.215    +5.608        +5.302    +5.302    +0.306
crossing    +4.093    +3.960    +4.010        +3.762    +3.762    +0.248
all         +0.084    +0.261    +0.271        +0.195    +0.195    +0.076
==========  ========  ========  ============  ========  ========  ======================

These are run-32's figures. Routed setup before the ECO is +0.195 ns, within
its target of -0.16 ns, and four of nine groups are within 0.10 ns of the
routed figure (``signoff/pending``, row correlation).

Sign-off passed every check. Its main figures are listed below.

=========================  ===========================================
Item                       Result
=========================  ===========================================
setup, slow, func          +0.195 ns, ``u_key_queue/used[1]`` to
                           ``u_issue/credits[0]``
setup, slow, shift         +3.044 ns
hold, every corner         +0.047 ns (fast, ``res_credit``)
clock-pin slew, typical    96 ps, 0 of 4,451 pins over 150 ps
IR drop                    0.08% (0.966 mV, VDD)
die area                   2,336,619 um2 (at most 2,343,300)
DRC, LVS                   862 rules, 0 markers; clean
=========================  ===========================================

Its ``--record`` run rewrote the derivative's row of ``runs/signoff.csv``,
which had been run-32's. The layout is run-33's, so cell area (591,823
um2), hold (+0.0474 ns), setup (+0.1945 ns), wire length and power
(24.08 mW) changed in their last digits.

3. Release bars
===============

``signoff run --release`` was then run on the same build for each
configuration, each in its own folder, and compared the figures with
``runs/signoff.csv`` as this run wrote it:

.. code-block:: text

   SIGNOFF PASS deming_lpm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deming_lpm-a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS deming_lpm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

While the derivative's release run was going, ``make compact-picture`` was
started from a second checkout whose ``build/`` linked to this build. Its
stage stamps named the other checkout's paths, so it began to rebuild the
derivative from synthesis in this build: it removed and wrote again
``1_2_yosys.v``, the netlist that sign-off reads, rebuilt placement and the
tree at two threads, and removed the global-route and routed databases
before it was stopped. The final database, GDS, DEF and views were not
touched. The rewritten netlist equals run-33's line for line except for
the source paths in its attributes, which name this build as the original
did. The derivative's release run was therefore made again once the
others had ended, on the final files unchanged:

.. code-block:: text

   SIGNOFF PASS deming_lpm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The picture ``doc/deming_lpm_compact_layout.jpg`` was then drawn from this
run's final database (``flow/deming_lpm/picture.tcl`` with
``PICTURE_STAGE=6_final``, run directly with OpenROAD), since the routed
database that ``make compact-picture`` draws had been removed.

4. Not run
==========

The release folder's intermediate databases of the derivative (placement
to routing) are no longer this run's, as described above, so a stage
reread from them would not reproduce this run's figures. The steppings'
build was not touched.

5. Rebuild after the leaf procedure
===================================

The two leaf loops of ``flow/deming_lpm/post_cts.tcl`` were then made to
share one procedure (``leaf_loads``). A clean clone of that change was
built from an empty ``build/`` to GDS for A0, A1 and the derivative
(``make gds a1-layout`` and ``make compact-gds``, eight threads each). The
tree step reported the same counts (A0: 40 leaf buffers moved with 9
repeaters and no leaf split; the derivative: 56 moved with 17 repeaters
and 7 leaves split), and the final DEF files have run-34's md5 (A0
7b4d9872..., A1 e0395dd3..., derivative 66a4f90a...). KLayout's
``strmcmp`` found each GDS equal to run-34's, and it reports A0's GDS
against A1's as different. Sign-off was not run again on that build.

