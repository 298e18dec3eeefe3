.. ===========================================================================
.. run-26.rst : A1 antenna repeater and the stepping field
.. ===========================================================================

=====================================================
Run 26: A1 Trials, Antenna Repeater and ID Stepping
=====================================================

Two ECO runs of stepping A1 on the working tree that became the next commit,
each on run-25's A0 database (``make a1-layout`` steps run by hand with
``NUM_CORES=8``, its own ``WORK_HOME``), and sign-off items of the second run
alone. A0 was not rebuilt.

1. Cause of the open antenna net
================================

In run-25 the inverted core reset ``u_cmd_core/a1_run`` left its driver, the
spare nor2b in group 484 with its B_N on the group's tie-high cell, on Metal3,
climbed to Metal4 for the 120 um drop between the rows and came back down to
Metal3 for a 205 um run east to the hold gate's B_N pin in group 333:

.. code-block:: text

   iterm spare_333_4_sg13g2_nor2b_1 B_N  at 834.72 604.8
   iterm spare_484_7_sg13g2_nor2b_1 Y    at 625.92 480.06
   PATH Metal3  630.24 601.44 -> 792.0 601.44 -> 835.2 601.02
   PATH Metal4  629.76 482.16 -> 629.76 590.4 -> 630.24 601.44

When Metal3 is etched, the B_N gate (0.1807 um2, the smallest input of the
spare kinds) sees the whole east run and none of the driver's diffusion,
which only Metal4 joins: ``Partial area ratio: 227.65``, cumulative 234.50
against 200. The nearer groups with a tie-high cell have covered outputs.

2. Fix
======

The ECO's antenna repair now tries, after a spare diode within 100 um, a
repeater beside a failing gate of the change: the nearest uncovered free
and3 or and4 within 50 um, its inputs joined on the failing net and its
output on the gate's pin. The long wire then ends on four gate inputs
(0.77 um2) and the hold gate keeps a wire of a few micrometres. The repeater
is counted against the gate's change after the repair. The driver move of
run-24 stays as the last resort.

Change 3 (``ID`` bit 4, the stepping) was added in the same runs: three
spare gates in the APB interface.

3. Trials
=========

Trial 1 limited the repeater to an and3 within 20 um. The and3 of group 333
is covered, and the next lies 32 um away, so the repair left the net as
before:

.. code-block:: text

   A1: spare diode spare_513_8_sg13g2_antennanp on u_cmd_core/a1_seen_3, 15.1 um from spare_381_3_sg13g2_and3_1
   [WARNING FLW-0909] A1: new antenna violations on u_cmd_core/a1_run; no free spare diode within reach of u_cmd_core/a1_run at spare_333_4_sg13g2_nor2b_1
   A1: change 3: 3 gates and 0 flop, 3 of 30 spare cells
   COMPARE PASS

Its netlist was proved equal to the synthesis of the patched RTL with change
3 (``a1_netlist.py prove``: ``equivalent``, 15,796 outputs compared).

Trial 2 took an and3 or and4 within 50 um:

.. code-block:: text

   A1: 2  u_cmd_core/a1_run_repeated  sg13g2_and4_1  spare_333_2_sg13g2_and4_1  6.5 um  (827.52 604.80), repeater for the antenna rule at spare_333_4_sg13g2_nor2b_1
   A1: antenna round 1, 0 routing violations
   A1: antenna violations on 0 nets, 0 of them new (A0 0)
   A1: change 2: 19 gates and 1 flop, 20 of 30 spare cells
   nets         30764 in A0, 30816 in A1, 179 changed, 179 touched by the ECO
   COMPARE PASS

Sign-off items of trial 2 run alone (``--only logic,layout,decks,timing,goals``
with the trial's results and run-25's A0 as the start):

=====================  ==================  ==================
Item                   run-25 (4dd0a8a)    run-26 trial 2
=====================  ==================  ==================
antenna nets           1                   0
setup, slow, func      +0.012 ns           +0.037 ns
setup, slow, shift     +2.962 ns           +2.544 ns
hold, every corner     +0.027 ns           +0.027 ns
electrical             pass                pass
frozen                 pass, 168 nets      pass, 179 nets
                       rerouted            rerouted
drc, lvs               0, clean            0, clean
change 2 cells         19                  20
change 3 cells         --                  3
untouched rerouted     0                   0
=====================  ==================  ==================

The run ended ``SIGNOFF FAIL deming_lpm-a1 (not signed off): 22 passed;
failed: antenna, goals``. The antenna check failed only on the pending row
(``nothing fails under the pending row deming_lpm-a1:antenna: remove the
row``), which was then removed. The goals check failed because the bench,
left out of this run, measured no pass rate or latency. Function checks,
mutants, coverage and gate-level simulation were not run here; the release
run that follows runs them.
