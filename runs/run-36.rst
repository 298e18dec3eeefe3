.. ===========================================================================
.. run-36.rst : all three layouts rebuilt for LABEL_BASE without reset
.. ===========================================================================

==============================================================
Run 36: Steppings and Compact Derivative for LABEL_BASE
==============================================================

Commit 0636f9c takes the core reset off ``LABEL_BASE``, so A0's netlist
changes and every layout is built again: A0 from the RTL, A1 as the
metal-only respin of the new A0, and the compact derivative from A1's RTL.
A clean clone of 0636f9c was built with no ``build/`` at eight threads a
flow:

.. code-block:: sh

   make -j3 --output-sync=target views views-a1 compact-views

The clone was then brought forward commit by commit, each make rebuilding
the stages whose inputs changed. Sign-off was run in it at commit f3b172c
for the steppings and at 1877114 for the derivative (section 6). A rebuild
from an empty ``build/`` at those commits was not made.

1. Stage calls in parallel
==========================

The first build stopped in both flows at fill:

.. code-block:: text

   [ERROR ORD-0007] .../deming_lpm/base/5_2_route.odb does not exist.
   make[1]: *** [Makefile:555: do-5_3_fillcell] Error 1

The Makefile calls the flow with two stages in one call (``do-5_2_route
do-5_3_fillcell``). Under an outer ``-j3`` that call took a free job slot
and ran both at once. Earlier release runs used ``-j2`` with both slots
taken by the two layouts, which hid it. Commit a571d35 gives each flow call
``-j1``.

2. A0
=====

A0's netlist changes only in the command core, but placement, tree and
routing all differ from run-27's. The ECO stage read:

.. code-block:: text

   Routed: setup -0.744 ns, hold -0.023 ns
   Setup repaired: setup 0.065 ns, hold -0.020 ns
   Weak drivers: setup 0.103 ns, hold -0.020 ns

Sign-off on that layout failed one check besides the record (the figures
of a new layout against run-27's row):

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 238.47 ps (at most 150), u_walk1/a_dest[22]$_DFF_P_/CLK; 4 of 4463 pins over

The four pins sit on one leaf of walk 1's gated ``a_dest`` net, four
registers in two runs 316 um apart (x 68 to 201 um and 517 to 525 um), with
the leaf buffer between them and 147 um above the lower run. The tree's
split rule (a span over 1,000 um or 0.20 ns on the placement estimate) did
not see it: the span is 604 um. Walk 3's two next-hop leaves had the same
shape (826 and 800 um, six registers each) and reached 182 to 204 ps at the
slow corner, under the limit at typical. Commit 7cc4a84 gives A0 an ECO
clock rule (``flow/deming_lpm/eco_clock.tcl``): a leaf with a clock pin over
0.15 ns at the slow corner on the extraction is split along x into runs of
150 um, and every run but the nearest takes a leaf buffer of its own. The
hook moved ahead of the setup and hold repairs, so that they time the new
leaves. It took three buffers, one on each of those leaves. Adding the
rule's setting to ``route.mk`` reran global and detailed route, with the
same result.

3. A1 on the new A0
===================

The A1 script placed its gates as before (change 1: 30 cells, change 2:
19, change 3: 3) and passed ``a1-check``. Its frozen check failed only on
names: the repair buffers on walk 2's and walk 3's slot nets and walk 6's
loads of its slot nets have new names in the new A0, and a spare antenna
diode replaced run-27's antenna repeater. Commit 22f66c0 lists them.
Sign-off then failed in two places:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.061676 ns (at least 0), u_walk3/b_dest[12]$_DFF_P_/Q to u_walk4/a_next_hop[5]$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_486_6_sg13g2_nor2b_1/Y 410.7 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_501_7_sg13g2_nor2b_1/B_N 5.275 ns (at most 2.507)

Walk 4's hop had +0.10 ns in A0, and change 1's forcing nor2b added
0.16 ns. On that path an a21oi_1 drove the lane wire (59 fF, 0.80 ns of
slew) and two buf_1 repair buffers drove 96 and 118 fF, none of which the
ECO stage's weak-driver rule saw, since it only looked at paths within
0.1 ns of failing. Commit 89054f8 widens that to 0.3 ns. A0's ECO stage
then buffered 52 drivers (9 before) and ended at +0.332 ns on the flow's
extraction.

Change 2's reset inverter (``a1_run``) stood beside the reset tree in
channel 1 and drove the hold gate in channel 2 round the macros. It chooses
before its neighbours, because it needs a tie-high group, and the tap cost
(three times its wire) keeps it at the nearest branch with room under the
fanout limit. Three spare and3 repeaters now carry the reset along the
1,940 um path (89054f8, f3b172c). The first attempt stopped with
``FLW-906 spares out of reach: u_cmd_core/a1_reset_2 (121.8 um)``, the
nearest free and3 to the middle point in the east lane. A repeater only
splits a wire, so its limit became 150 um (f3b172c). Two attempts between
them changed nothing: the tap search now starts from the root of a signal's
buffer tree (36e2a74, kept), and a refinement radius of 600 um (reverted).
The script now reads:

.. code-block:: text

   A1: u_cmd_core/a1_run moves to spare_502_7_sg13g2_nor2b_1 to keep a1_run in reach
   A1: 3 repeaters on a path of 1940 um from a1_reset_1, a1_reset_2, a1_reset_3
   A1: change 2: 21 gates and 1 flop, 22 of 30 spare cells
   A1: antenna violations on 0 nets, 0 of them new (A0 0)
   COMPARE PASS

4. Compact derivative
=====================

Built from A1's changed RTL, the derivative's placer put 149 of the issue
unit's cells and 60 of the key queue's into channel 2 beside the command
core, as in run-29, and the queue-count path crossed the lanes twice:

.. code-block:: text

   Routed: setup -1.062 ns, hold 0.029 ns
   0* | ... | -1.062 | ... | u_key_queue/used\[2\]$_SDFF_PP0_/D
   Weak drivers: setup -0.713 ns, hold 0.029 ns

Run-34 had +0.195 ns on the same flow, so the margin that run-30 set for
this path does not hold from one netlist to the next. Commit 728554e adds
the derivative's global-placement hook ``issue_place.tcl``, which moves
every cell of ``u_issue`` and ``u_key_queue`` above channel 1 straight
down into its upper 100 um before the scan chains are stitched (212
cells). The rebuilt derivative, whose ECO stage already had the weak-driver
margin of 0.3 ns of section 3, read:

.. code-block:: text

   Issue and queue cells moved into channel 1: 212
   Routed: setup 0.007 ns, hold 0.017 ns
   Registers moved to a leaf of their own: 5
   Weak drivers: setup 0.227 ns, hold 0.017 ns

Its sign-off at f3b172c failed two items:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_clock_gate_u_side_pipe_g_stage4_u_gate_net/X 16 (at most 8)
   fail hold/func/fast_1p32V_m40C: -0.031406 ns (at least 0), u_walk0/b_dest[16]$_DFF_P_/Q to u_walk1/a_dest[16]$_DFF_P_/D

The tree builder had left five side-pipe leaves with one buffer on 16
registers. The hold path has no logic: ``a_dest[16]``, one of the five
registers that the ECO clock rule gave a leaf of its own, was clocked
0.36 ns later at the fast corner than its launching neighbour, because its
new buffer hangs on the leaf's input net, whose wire now reaches out to
it, and that net had no extraction when hold was repaired. The
derivative's rule now also splits a leaf over the fanout limit, and the
registers on new leaves are repaired against more hold uncertainty in the
ECO session: 0.10 ns (e14291b, with which the split leaves met hold and
``a_dest[16]`` still missed by 31 ps), then 0.45 ns on a moved register
(1877114). The stage then read:

.. code-block:: text

   Registers moved to a leaf of their own: 5
   Leaves split at the fanout limit: 5
   Weak drivers: setup 0.227 ns, hold -0.194 ns
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Nets routed again: 429

The hold figure printed is against the raised uncertainty.

5. Results before and after
===========================

The table below gives each layout's routed figures before the ECO stage and
sign-off's setup and hold, for run-34 and this run.

==========  =======================  =================  ==================
Layout      Item                     Run-34             Run-36
==========  =======================  =================  ==================
A0          routed setup, pre-ECO    -0.920 ns          -0.744 ns
A0          setup, hold (sign-off)   +0.078, +0.025 ns  +0.378, +0.021 ns
A1          setup, hold (sign-off)   +0.037, +0.027 ns  +0.295, +0.022 ns
compact     routed setup, pre-ECO    +0.195 ns          +0.007 ns
compact     setup, hold (sign-off)   +0.195, +0.047 ns  +0.083, +0.042 ns
==========  =======================  =================  ==================

6. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` at f3b172c ended as below. The
derivative's two failures are those of section 4.

.. code-block:: text

   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: SIGNOFF FAIL deming_lpm_compact (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The lock check ran against the locked limits and testbench files, through
a link to them beside the clone. With the derivative's rule of section 4,
``make signoff-compact SIGNOFF_FLAGS=--record`` in the same clone ended:

.. code-block:: text

   make signoff-compact: the project's own checks passed
   make signoff-compact: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are setup +0.083 ns (``u_key_queue/used[3]`` into
``u_cmd_core/credit_over_seen``), hold +0.042 ns at the fast corner, 93 ps
of clock pin slew at typical, 0 DRC markers, LVS clean and 58.1%
utilization. The three ``--record`` runs rewrote all three rows of
``runs/signoff.csv``.

Commit 33ac007 changes a comment in A1's ECO script. A1 built again at it
gave the same final DEF (md5 dfeed600f9f60fb4b5fcbb50e40cc134). The final
DEF of A0 is 705d34d31bf8924874ab3f7b103041c3.

The derivative's global route lies within 0.10 ns of its routed database
in six of nine path groups (row ``correlation`` of ``signoff/pending``):

==========  ============  ========  ======================
Group       Global route  Routed    Global route - routed
==========  ============  ========  ======================
sram_read   +0.905        +0.888    +0.017
walk        +0.857        +0.923    -0.066
key_ride    +0.905        +1.132    -0.227
write_bus   +4.251        +4.248    +0.003
ports_in    +0.558        +0.513    +0.045
ports_out   +2.639        +2.632    +0.007
apb         +5.463        +5.483    -0.020
crossing    +3.848        +3.966    -0.118
all         +0.228        +0.007    +0.221
==========  ============  ========  ======================

7. Not run
==========

A rebuild of the three layouts from an empty ``build/`` at the release
commits, ``signoff run --release`` and the memory test on A1's RTL
(``make memory-test-a1``) were not run. The memory test on A0's RTL runs in
CI, which passed on commit 923008e (19 minutes).
