.. ===========================================================================
.. run-29.rst : compact derivative on fitted estimates
.. ===========================================================================

================================================
Run 29: Compact Derivative on Fitted Estimates
================================================

A whole build of ``deming_lpm_compact`` from A1's RTL to GDS (``make
compact-gds NUM_CORES=8``, commit f7902be), and ``make signoff-compact`` on
it. The flow's estimates use the layer RC of
``flow/deming_lpm_compact/layer_rc.tcl``, fitted to run-27's extraction.

1. Cause of the lost nanosecond
===============================

Run-27's stages were timed again by path group on A0's own databases: each
stage on the flow's estimate, and the routed database before the ECO on the
extraction that the ECO reads (the kit's rules, capacitance times 1.12, as
sign-off reads it). Per net, the global route's estimate was set against
that extraction over 30,717 nets:

* The routed signal nets carried 418.2 pF against 325.7 pF estimated, 1.57
  times on nets over 200 um. Coupling is 51% of the extracted total.
* Fitted on routed length per layer, Metal5 carries 2.30E-04 pF/um at the
  slow corner against the platform's 0.86E-04, 2.7 times, because the
  platform leaves out the coupling of dense lanes and trunks. That layer
  alone explains 91.1 pF of the 91.7 pF gap. Metal3 and Metal4 are about
  13% low and Metal2 6% high.
* Routed wires were 0.95 times the guides' length, and per layer within 3
  to 8% of the global route's assignment. Detours and layer assignment are
  not a cause. No signal wire uses Metal1.
* Vias are 20 ohm in the technology (the platform uses 2) and the metal
  resistance about 0.44 ohm/um against 0.63 to 2.5.

The fitted values stand in ``layer_rc.tcl`` for both corners (slow with
the 1.12 factor, fast with 0.88). On run-27's global route they moved the
worst path to within 0.07 ns of the routed figure in the walk, key and port
groups.

2. Floorplan and tree
=====================

Placement kept every target of ``make compact-check-floorplan``: 50.4% of
utilization, channel 1 at 65.5% and channel 2 at 56.4% of their free area,
lane crossings 115 west and 152 east, spare reach 99.2 um. With the fitted
estimates the placer put nine gated groups of channel 1 partly into
channel 2 (A0 has six), so the tree step stopped on its own check:

.. code-block:: text

   [ERROR FLW-0038] more than eight gates cross the lanes from channel1

Such gates now take one tap line a group of eight, and the second group's
line needed a name of its own (``FLW-0037`` in the next try). The tree then
ended at +0.01 ns, with its latest branch at 2.813 ns (A0: 2.232 ns on the
platform's estimates).

3. Global route and detailed route
==================================

Global route had no overflow (Metal2 46.1%, Metal3 52.4%, Metal4 15.2%,
Metal5 33.7%) and its repair ended at +0.019 ns. The detailed route
converged with no violation after its antenna rounds. The ECO stage read:

.. code-block:: text

   Routed: setup -0.235 ns, hold 0.032 ns
   Setup repaired: setup 0.060 ns, hold 0.036 ns
   Weak drivers buffered: 3
   Weak drivers: setup 0.106 ns, hold 0.036 ns

Run-27's ECO started at -0.920 ns, so the fitted estimates took 0.69 ns
off the repair left to the ECO. The worst slack by stage and group is
listed below, in ns at the slow corner (``make compact-report-stages``).
The routed column is the extraction that the ECO stage reads.

==========  ========  ========  ============  ========  ======================
Group       Placed    Tree      Global route  Routed    Global route - routed
==========  ========  ========  ============  ========  ======================
sram_read   +0.469    +0.737    +0.741        +0.753    -0.012
walk        +1.592    +0.820    +0.933        +0.768    +0.165
key_ride    +0.550    +0.110    +0.241        +0.295    -0.054
write_bus   +6.005    +4.769    +4.666        +4.505    +0.161
ports_in    +1.530    +0.123    +0.152        +0.135    +0.017
ports_out   +3.016    +2.883    +2.871        +2.901    -0.030
apb         +5.368    +5.215    +5.634        +5.451    +0.183
crossing    +4.093    +3.960    +3.906        +3.887    +0.019
all         +0.084    +0.110    +0.153        -0.235    +0.388
==========  ========  ========  ============  ========  ======================

Five groups are within 0.10 ns and four are not, and the routed setup of
-0.235 ns misses the target of -0.16 ns. The worst routed path is the
issue's credit count. With the fitted estimates the placer put 144 of the
issue unit's 441 cells in channel 2 (A0: none), next to the bubble logic of
the command core, so ``queue_pop`` leaves channel 1 and comes back: two
lane crossings of about 2 mm, each driven by a buffer into 0.50 pF. Their
loads matched the estimate (0.504 and 0.502 pF against 0.502 and 0.510 pF
extracted), but each hop's delay grew by 0.15 ns (0.625 to 0.771 ns and
0.610 to 0.779 ns), so the loss lies in the wire resistance of the routed
lane crossings, which one value for every layer does not give.

4. Sign-off
===========

``signoff run signoff/deming_lpm_compact.toml`` failed on one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 435 s
           fail slew/func/typ_1p20V_25C: 264.09 ps (at most 150), u_walk3/b_next_hop[1]$_DFF_P_/CLK; 16 of 4451 pins over

Setup passed at +0.102 ns and hold at +0.035 ns, and LVS, DRC, antennas,
IR drop, bench, coverage and mutants passed. The floorplan check on the final
layout was clean at 58.0% utilization (channel 1 at 70.8%, channel 2 at
55.7%), scan shift passed on all eight chains, and the four-state reset
check passed.

The slew miss lies on leaves of walk 3's gated nets across channel 2. For a
few registers scattered along the channel, the tree builder gave one leaf
registers 1,507 um apart. The frozen layout's longest leaf spans 865 um and
meets the target.

5. Next
=======

Run-30 splits every leaf longer than 1,000 um into runs of neighbours with
a buffer each (``post_cts.tcl``, no leaf of A0 qualifies) and keeps 0.25 ns
of setup in hand at the tree and global-route repair, the worst loss of a
lane crossing path less the 0.16 ns left to the ECO.
