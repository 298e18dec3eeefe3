.. ===========================================================================
.. run-24.rst : stepping A1 layout trials on the change 2 spares
.. ===========================================================================

==============================================
Run 24: A1 Change 2 Around Its Flop, A0 Held
==============================================

Run-23 left stepping A1 with setup -3.648 ns at the spare flop of change 2,
ten electrical items on its two nets, three antenna nets and 21 untouched
nets rerouted. Three layout trials followed on run-22's A0 database (the
same as run-23's), each ``make a1-layout`` at eight threads, the first with
A1's whole sign-off and the last two with sign-off items run alone.

Causes and fixes
================

The sticky bit's inputs (label parity error, ``STATUS`` write strobe, core
reset) are in channel 1 and the ``STATUS`` read data in channel 2. Rows B
and C stand between them, and a wire can cross them only in a lane, about
2.3 mm round trip. One of change 2's signals must make that trip, and in
run-23 two of them did, each driven by a single spare nor2b_1 or the flop.
The changes, all in ``eco/a1_netlist.py`` and
``flow/deming_lpm/eco_a1.tcl``:

* The next-state gates were rewritten so that the write strobe, which
  arrives 8.3 ns after the clock edge at the source, passes two gates
  instead of five. The function is unchanged (``eco/count_a1_gates.sh``:
  equivalent, 18 gates and the flop).
* A gate with no spare in reach, here the flop, draws a neighbour to it.
  The flop and its next-state gates now stand in channel 1 (group 486 and
  row 604.8).
* The flop's output reaches the read data through three spare and3 gates
  with their inputs joined. They are placed last, at equal steps along the
  shortest path around the macros on a 10 um grid (2,140 um, west lane).
* The detailed router ripped up untouched nets near its markers. Every net
  that keeps its A0 wiring is now encoded as FIXED for the route and as
  ROUTED after it; the round trip leaves the DEF of A0 unchanged
  (checked on the A0 database: identical text).
* A tap counts three times its wire in the refinement, since it loads an
  A0 net that was closed without it, and the table flag now enters the head
  of the index decode, so its one new load sits about 40 um from its flop.
* A net over the antenna rule with no spare diode in reach moves its driver
  to a spare nearer the failing gate.

Trials
======

The results of the three trials are listed below.

=====================  ==================  =====================  =====================
Check                  trial 1             trial 2                trial 3
=====================  ==================  =====================  =====================
change                 repeaters, fixed    covered spares in the  refinement on
                       wiring, new gates   refinement, taps x3,   uncovered spares,
                                           driver move            flag at decode head
setup, slow, func      -0.013 ns (3        met                    +0.012 ns
                       endpoints)
electrical             pass                pass                   pass
antenna                1 net, 233.57       0 nets                 0 nets
                       against 200
routing                pass                7 shorts, 2 spacing    2 opens, 3 spacing
                                           (Metal2)               (Metal2)
a1-check               PASS, 0 untouched   not run                PASS, 0 untouched
                       rerouted                                   rerouted
DRC, LVS               0, clean            not run                not run
=====================  ==================  =====================  =====================

Trial 1 was the whole sign-off (``SIGNOFF FAIL deming_lpm-a1: 27 passed;
failed: electrical, record; open: antenna, slack``; the electrical item
failed only because its pending row had nothing left to cover). Its setup
miss was on the command engine's table flag:

.. code-block:: text

   3   51.6679    0.2775    0.5311    3.2413 v u_cmd_core/is_table$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
                                       -0.0134   slack (VIOLATED)

The flag's output carried 51.7 fF against 35 fF in A0, from the new decode
gate 120 um away. Its antenna net was ``u_cmd_core/a1_run``, from a spare
nor2b in group 484 to the hold gate 330 um away. The only tied-high spares
nearer (groups 485 and 487) have their outputs under A0 Metal2 wires.

Trial 2 let the refinement take such covered spares. Timing and antennas
passed, but sign-off's routing check found seven Metal2 shorts and two
spacing errors between new outputs on covered spares and the A0 wires
over them (walk decode gates in five levels and one index gate), which the
router's own count (0 violations) did not report against fixed wiring.

Trial 3 returned the refinement to uncovered spares, with the flag at the
head of the decode, and met setup. The driver move for the antenna rule
still took a covered spare (group 485), where the router left the group's
tie nets open and the new output 3 spacing errors from a Metal2 wire. The
move now takes uncovered spares only, so the ``a1_run`` net of trial 1 is
left for the antenna check, which lists it as open.

What was not run: DRC and LVS on trials 2 and 3, and the whole sign-off on
the final form, which the release run (run-25) gives.
