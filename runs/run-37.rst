.. ===========================================================================
.. run-37.rst : release run of release 1.4
.. ===========================================================================

=====================================================
Run 37: Release Run, Steppings and Compact Derivative
=====================================================

Commit 0756471 was cloned afresh and built with no ``build/`` folder, at
eight threads a flow. Its RTL, constraints, flow, ECO scripts, patch and
sign-off configurations are those of release 1.4's commit 1877114. The
later commits change documents, run records and the figure of the pending
correlation row (``git diff --stat 1877114 0756471``). The lock check read the locked limits through a link
beside the clone.

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record

The run built A0 from the RTL with its ECO stage and clock rule, A1 from
A0's routed database with its ECO, and the compact derivative from A1's
RTL with its issue unit rule and ECO stage, all to GDS. It then signed off
all three and ran the project's checks. It took 92 minutes and ended with
exit status 0:

.. code-block:: text

   make signoff-compact: the project's own checks passed
   make signoff-compact: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record

1. Layouts against run-36
=========================

Run-36 built the same layouts in one clone brought forward commit by
commit. The clean build gave the same final databases, so the order in
which run-36 rebuilt the stages did not change its result. The final DEF files are equal by md5, as listed below.
The GDS files differ by md5 because a GDS header holds the time it was
written, and KLayout's ``strmcmp`` found no difference in their content.

============  ================================  ========================
Layout        6_final.def md5                   6_final.gds against run-36
============  ================================  ========================
A0            705d34d31bf8924874ab3f7b103041c3  equal (``strmcmp``)
A1            dfeed600f9f60fb4b5fcbb50e40cc134  equal (``strmcmp``)
derivative    00df9b821441b4c316ad02212c8e6c37  equal (``strmcmp``)
============  ================================  ========================

The derivative's path reports by stage are equal too, so its correlation
of global route with the routed database is run-36's (six of nine
groups). The ``--record`` runs wrote every row of ``runs/signoff.csv``
with the figures already committed, so the file is unchanged. The figures of
run-36 therefore stand for release 1.4: A0 setup +0.378 ns and hold
+0.021 ns, A1 +0.295 ns and +0.022 ns, the derivative +0.083 ns and
+0.042 ns.

2. Project checks
=================

The ECO stages reported as in run-36:

.. code-block:: text

   Routed: setup -0.744 ns, hold -0.023 ns
   Weak drivers buffered: 52
   Weak drivers: setup 0.332 ns, hold -0.020 ns
   A1: change 2: 21 gates and 1 flop, 22 of 30 spare cells
   A1: antenna violations on 0 nets, 0 of them new (A0 0)
   Routed: setup 0.007 ns, hold 0.017 ns
   Registers moved to a leaf of their own: 5

The first three lines are A0's, the next two A1's and the last two the
derivative's. The project's checks gave these lines, among others:

.. code-block:: text

   NOTE utilization 53.3% (578710 um2 of cells over 1085886 um2 outside macros)
   NOTE spare groups 533, farthest core point 98.9 um from one, at (1750.1 1248.8)
   check_floorplan: clean
   SCAN SHIFT PASS: 8 chains shifted (51 s)
   XPROP PASS: control outputs known after reset (4 s)
   Clock pin slew at the typ corner: worst 113 ps at spare_239_3_sg13g2_sdfrbpq_1/CLK, 0 of 4481 pins over 150 ps
   rerouted     0 nets outside the touched list, 0 of them clock nets
   COMPARE PASS
   equivalent
   XOR PASS: no front-end layer differs
   xor-bad: PASS, the XOR failed on the moved cell
   NOTE utilization 58.1% (592661 um2 of cells over 1020078 um2 outside macros)
   Clock pin slew at the typ corner: worst 93 ps at spare_238_3_sg13g2_sdfrbpq_1/CLK, 0 of 4469 pins over 150 ps

3. Release bars
===============

``signoff run --release`` was run on each configuration against the same
final databases, each at four threads with its own output folder. Each
compared its figures with ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS deming_lpm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deming_lpm-a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS deming_lpm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Not run
==========

The memory test on A1's RTL (``make memory-test-a1``) was not run. The
memory test on A0's RTL runs in CI.
