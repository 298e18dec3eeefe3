.. ===========================================================================
.. README.rst : table of flow runs
.. ===========================================================================

==================
Deming-LPM Runs
==================

Every flow run that decided something is listed below, failed ones too, with
its record beside this file. Times are at the slow corner (1.08 V, 125 C) with
5% derates and 240 ps setup uncertainty. Placement figures use ideal clocks
and estimated parasitics. A dash means the stage was not reached.

========  ==========  =======================  ========  ========  =======  ==========  =======  ===========
Run       Commit      Stage reached            WNS ns    TNS ns    Hold ns  Overflow    DRC      Cell um2
========  ==========  =======================  ========  ========  =======  ==========  =======  ===========
run-01    f11e604     global placement         +0.403    0.000     --       19,416 [1]  --       497,600
run-02    f728bd4     global placement         +0.386    0.000     --       --          --       504,351
run-03    610d5a6     global route (probe)     +0.496    0.000     --       0           --       500,203
run-04    610d5a6     GDS and views            +0.561    0.000     -0.283   0           0 [2]    610,658
run-05    5b058f1     whole sign-off           -1.191    -9.324    +0.035   0           4,403    605,135
run-06    4ded005     whole sign-off           -0.559    -1.781    +0.036   0           4,401    603,816
run-07    f646065     global route             --        --        --       1,582       --       --
run-08    4b0b5d6     detailed placement       --        --        --       --          --       --
run-09    08e63fa     global route             --        --        --       842         --       --
run-10    3379570     global route             +0.060    0.000     --       176         --       --
run-11    c1d96ce     hold repair at GRT       +0.042    0.000     -0.201   0           --       --
run-12    609caea     routing ECO [3]          -0.535    --        -0.212   0           25 [4]   504,271 [5]
run-13    3b62937     routing ECO [6]          -1.256    --        -0.263   0           0        --
run-14    d4142f6     whole sign-off           -0.533    -3.577    +0.025   0           104      600,360
run-15    32dd258     clock tree [7]           --        --        --       --          --       --
run-16    026df60     routing ECO [8]          -1.409    --        -0.279   0           0        --
run-17    9377487     whole sign-off           -0.402    -3.310    +0.032   0           0        576,128
run-18    8ac8dac     sign-off to LVS [10]     -0.573    -20.91    --       0           --       --
run-19    d47821c     sign-off to LVS [10]     -0.156    -0.156    --       0           --       --
run-20    e2b0c80     whole sign-off           -0.180    -0.180    [11]     0           [11]     [11]
run-21    bf0f1ff     GDS, path read [12]      -0.180    -0.180    --       0           --       --
run-22    d57f127     whole sign-off           +0.078    0.000     +0.025   0           0        577,180
run-23    110858b     release run [13]         +0.078    0.000     +0.025   0           0        577,182
run-24    4dd0a8a     A1 layout trials [14]    +0.012    0.000     +0.027   --          --       577,182
run-25    4dd0a8a     release run [15]         +0.078    0.000     +0.025   0           0        577,182
run-26    ab10cd1     A1 layout trials [16]    +0.037    0.000     +0.027   --          0        577,182
run-27    b1f5e0a     release run [17]         +0.078    0.000     +0.025   0           0        577,182
run-28    [18]        compact, global route    -0.141    --        --       0           --       --
run-29    f7902be     compact, sign-off [19]   +0.102    0.000     +0.035   0           0        591,318
run-30    72d1da5     compact, sign-off [19]   +0.420    0.000     +0.036   0           0        591,663
run-31    b6f50f9     A0 and A1 rebuilt [20]   --        --        --       --          --       --
run-32    b6f50f9     compact, sign-off [19]   +0.195    0.000     +0.047   0           0        591,799
run-33    6f70250     compact, ECO [21]        +0.195    0.000     +0.047   0           0        591,823
run-34    8403836     release run [22]         +0.078    0.000     +0.025   0           0        577,182
run-35    79b5524     memory test (RTL) [23]   --        --        --       --          --       --
run-36    f3b172c     release run [24]         +0.378    0.000     +0.021   0           0        578,710
run-37    0756471     release run [25]         +0.378    0.000     +0.021   0           0        578,710
run-38    2cf5519     sign-off, failed [26]    +0.413    0.000     +0.025   0           0        585,832
run-39    40dbabd     sign-off [27]            +0.291    0.000     +0.023   0           0        585,614
run-40    018af16     A1 on run-39 [28]        +0.223    0.000     +0.022   0           1 short  585,614
========  ==========  =======================  ========  ========  =======  ==========  =======  ===========

[1] A global-route probe on the placed database, outside the flow.

[2] The router's own count. The kit's DRC deck was first run on run-05.

[3] Runs 07 to 12 are on the outline fixed at RTL freeze. The WNS and hold
of runs 10 and 11 are the flow's figures after the tree or at global route,
with estimated parasitics; those of run-12 are from the routed layout with
extracted parasitics at the start of the ECO stage, which was stopped.

[4] Router violations after the antenna rounds (shorts on Metal2 and
Metal3).

[5] Placed, before the tree and repair.

[6] Stopped after the ECO route, before the GDS. WNS and hold are the ECO's
routed figures before its repair, on nominal extraction; run-14 onwards
from the whole sign-off run, or for runs 16 on the ECO's start, on 1.12
and 0.88 times the extracted capacitance as sign-off reads them.

[7] Stopped at the tree step on EST-0104 (an insert_buffer on stale
parasitics).

[8] The ECO's detailed route stopped on DRT-1231 after its repair on global
routes.

[10] The sign-off run was stopped after LVS; DRC was not run.

[11] Given in ``run-20.rst``.

[12] Built from an empty ``build/``; WNS timed on the ECO's output with
sign-off's parasitics, outside the flow.

[13] Both steppings from an empty ``build/``; figures of A0. A1 gave
setup -3.648 ns and hold +0.025 ns (``run-23.rst``).

[14] Stepping A1 only, three layouts on the working tree that became
4dd0a8a; figures of the last, from sign-off items run alone. DRC was run on
the first only (0 markers).

[15] Both steppings from an empty ``build/``; figures of A0. A1 gave setup
+0.012 ns, hold +0.027 ns, 0 DRC markers and one antenna net open
(``run-25.rst``).

[16] Stepping A1 only, two ECO runs on the working tree that became
ab10cd1; figures of the second, from sign-off items run alone.

[17] Both steppings from an empty ``build/``; figures of A0. A1 gave setup
+0.037 ns and hold +0.027 ns, and both configurations passed sign-off
(``run-27.rst``).

Run-04 figures come from the flow's own extraction, which missed the
parasitics of 106 nets made by the flow's scripts (their names clashed with
their buffers'). Run-05 figures come from the whole sign-off run, which
extracts afresh, with hold taken as the worst of both modes and all corners.

Records:

* ``run-01.rst``: first placement of the whole RTL; lane overflow traced to
  the read-back select.
* ``run-02.rst``: read-back register in channel 1; crossings and paths by
  group.
* ``run-03.rst``: lanes closed to cells, one crossing per net between the
  channels, layer holds and the spacer; global route without overflow.
* ``run-04.rst``: SRAM clock pins on the register tree, routing, the hold
  ECO and the first GDS.
* ``run-05.rst``: the first whole sign-off run, with its pending list.
* ``run-06.rst``: the read-back select's local table number; the second
  whole sign-off run, recorded in ``signoff.csv``.
* ``run-07.rst``: the frozen outline with macro clearance; lanes full.
* ``run-08.rst``: a channel-2 region that failed legalization, and the
  review finding on spare reach.
* ``run-09.rst``: row-parity macro slots; channel 2 overflowed.
* ``run-10.rst``: a taller channel 2; the last overflow on Metal5.
* ``run-11.rst``: global route without overflow; hold repair stuck on a
  scan link between channels.
* ``run-12.rst``: region-stitched chains; hold met at global route; the
  detailed route did not converge.
* ``run-13.rst``: supply stacks cleared from the SRAM pin edges; the
  detailed route converges; hold delay on the walk hop.
* ``run-14.rst``: SRAMs clocked ahead of their input registers; the first
  whole sign-off run on the frozen outline (LVS clean, 104 NW.b markers).
* ``run-16.rst``: the stock tree with repeaters (run-15 stopped at the tree
  step); the ECO on sign-off parasitics stopped on DRT-1231.
* ``run-17.rst``: the designed clock tree; sign-off with DRC, LVS and clocks
  clean.
* ``run-18.rst``: scan ports on their own nets and lane receivers sized for
  antennas; setup through a delay cell taken as a buffer.
* ``run-19.rst``: one setup endpoint and two loads left.
* ``run-20.rst``: flops at their limits; one setup endpoint left; recorded
  in ``signoff.csv``.
* ``run-21.rst``: run-20 built again from an empty ``build/``; the last
  walk hop read stage by stage.
* ``run-22.rst``: weak drivers buffered in the ECO; every A0 check passes;
  A1's antenna nets.
* ``run-23.rst``: the release run of release 1.0; A0 signed off, A1 not;
  recorded in ``signoff.csv``.
* ``run-24.rst``: three A1 layout trials; change 2 around its flop, A0's
  wires held fixed, drivers moved for the antenna rule.
* ``run-25.rst``: the release run of release 1.1; A0 signed off, A1 open on
  one antenna net; recorded in ``signoff.csv``.
* ``run-26.rst``: two A1 trials; a repeater beside the hold gate clears the
  antenna net; change 3 sets the stepping in ``ID``.
* ``run-27.rst``: the release run of release 1.2; both steppings signed
  off; recorded in ``signoff.csv``.
* ``run-28.rst``: the compact derivative on the platform's estimates, to
  global route.
* ``run-29.rst``: the cause of the lost nanosecond; the compact derivative
  on fitted estimates, through sign-off (clock slew).
* ``run-30.rst``: repair margin and long leaves split; routed setup met
  before the ECO; one leaf's slew left.
* ``run-31.rst``: the steppings rebuilt with the shared scripts; final DEF
  and GDS equal to run-27's.
* ``run-32.rst``: leaves split by slew too; one clock pin left; recorded in
  ``signoff.csv``.
* ``run-33.rst``: the clock rule in the ECO stage; the compact derivative
  passes sign-off.
* ``run-34.rst``: the release run of release 1.3; both steppings and the
  compact derivative signed off; recorded in ``signoff.csv``.
* ``run-35.rst``: the memory test over APB on A0's RTL, with its three
  injected faults, and the scan report on run-34's final layouts.
* ``run-36.rst``: ``LABEL_BASE`` without reset; all three layouts built
  again, with the fixes that the new netlists needed; release 1.4.
* ``run-37.rst``: the release run of release 1.4 from a clean checkout;
  all three layouts signed off, equal to run-36's.
* ``run-38.rst``: release 1.4's A0 fails the GDS antenna check; the SRAM
  pin diodes, and four faults of the first build with them.
* ``run-39.rst``: all three layouts with the diodes from a clean checkout;
  A0 and the derivative signed off, A1 two antenna violations.
* ``run-40.rst``: A1 with a farther spare diode on run-39's A0; antenna
  rule met, one short; the rule taken out again.
* ``releases.rst``: every release with its commit and release run.

[18] The compact derivative on the platform's estimates, on the working tree
before commit b54f124; WNS is the flow's at global route.

[19] The compact derivative (``deming_lpm_compact``), from ``make
signoff-compact`` on a working build. Figures from sign-off; cell area from
the floorplan check on the final database.

[20] Final DEF equal to run-27's and GDS equal by content, for both
steppings (``run-31.rst``); no sign-off run.

[21] Run-32's routed database through the ECO stage with the clock rule and
sign-off, by hand in a folder of its own (``run-33.rst``); SIGNOFF PASS.
Cell area from sign-off.

[22] Both steppings and the compact derivative from an empty ``build/``;
figures of A0, equal to run-27's. A1 gave run-27's figures too, and the
derivative setup +0.195 ns, hold +0.047 ns, 0 DRC markers and 591,823 um2
of cells; all three configurations passed sign-off (``run-34.rst``).

[23] The memory test on A0's RTL and the scan report on run-34's final
databases, and the memory test on A1's RTL at commit 60bdc10; no flow stage
was run (``run-35.rst``).

[24] All three layouts built again from a clean clone of 0636f9c,
brought forward commit by commit (``run-36.rst``). Figures of A0 from
``make signoff`` at f3b172c; A1 gave setup +0.295 ns and hold +0.022 ns.
The derivative passed at 1877114 with setup +0.083 ns, hold
+0.042 ns and 0 DRC markers; all three rows of ``signoff.csv`` are
run-36's.

[25] All three layouts from an empty ``build/`` at commit 0756471, in
one ``make signoff`` (``run-37.rst``). Figures of A0; every final DEF and
every row of ``signoff.csv`` equal run-36's, and all three configurations
passed sign-off.

[26] All three layouts from an empty ``build/`` at commit 2cf5519
(``run-38.rst``). Figures of A0; the derivative missed setup by 0.064 ns,
and all three failed the lock check.

[27] All three layouts from an empty ``build/`` at commit 40dbabd
(``run-39.rst``). Figures of A0; the derivative passed with setup
+0.229 ns and hold +0.033 ns, and A1 failed the antenna rule on two nets.

[28] Stepping A1 alone, built with commit 018af16's antenna repair on
run-39's A0 in the same build folder (``run-40.rst``). Figures of A1; its
antenna check passed, and its routing and LVS checks failed on one short.
