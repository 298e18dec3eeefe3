.. ===========================================================================
.. run-30.rst : compact derivative with repair margin and split leaves
.. ===========================================================================

==========================================================
Run 30: Compact Derivative, Repair Margin and Split Leaves
==========================================================

The compact derivative built again from the tree step (``make compact-gds
NUM_CORES=8``, commit 72d1da5, placement unchanged from run-29), and
``make signoff-compact SIGNOFF_FLAGS=--record`` on it. Two changes from
run-29: the tree and global-route repair keep 0.25 ns of setup in hand, and
the tree step splits leaves whose registers span more than 1,000 um.

The margin is set in the derivative's setup file, which the build counts
as an input of synthesis. It reaches only the repair after the tree and at
global route, so the input stamps of synthesis, floorplan and placement
were written again by hand and those stages kept. Run-29 had done the same
after the layer RC file gained a guard for a corner that a session does not
load, while every flow stage loads both. A build from an empty ``build/``
runs them again.

1. Probe of the margin alone
============================

Before this run, run-29's placement was taken through the tree, global
route, detailed route and extraction in a folder of its own with the
margin alone (``SETUP_SLACK_MARGIN=0.25`` on the flow's command line). The
global route's repair stopped at +0.226 ns on the issue's credit path, and
the routed database read +0.397 ns on the ECO's extraction, with every group
positive. The margin was then set in the derivative's setup.

2. Results
==========

The tree step split five leaves and ended at +0.26 ns. Global route had no
overflow (Metal2 46.1%, Metal3 52.2%, Metal4 15.3%, Metal5 33.9%) and its
repair stopped at +0.218 ns on the credit path. The detailed route ended
with no violation. The ECO stage found nothing to repair for setup:

.. code-block:: text

   Routed: setup 0.086 ns, hold 0.036 ns
   Setup repaired: setup 0.086 ns, hold 0.036 ns
   Weak drivers buffered: 4
   Weak drivers: setup 0.163 ns, hold 0.036 ns

The worst slack by stage and group is listed below, in ns at the slow
corner (``make compact-report-stages``); the routed column is the
extraction that the ECO stage reads.

==========  ========  ========  ============  ========  ======================
Group       Placed    Tree      Global route  Routed    Global route - routed
==========  ========  ========  ============  ========  ======================
sram_read   +0.469    +0.737    +0.737        +0.760    -0.023
walk        +1.592    +0.820    +0.798        +0.701    +0.097
key_ride    +0.550    +0.262    +0.354        +0.420    -0.066
write_bus   +6.005    +4.769    +4.588        +4.426    +0.162
ports_in    +1.530    +0.563    +0.661        +0.644    +0.017
ports_out   +3.016    +2.883    +2.958        +3.000    -0.042
apb         +5.368    +5.215    +5.620        +5.347    +0.273
crossing    +4.093    +3.960    +3.945        +3.758    +0.187
all         +0.084    +0.262    +0.194        +0.086    +0.108
==========  ========  ========  ============  ========  ======================

Routed setup before the ECO is +0.086 ns, which meets the target of
-0.16 ns. Five groups are within 0.10 ns of the routed figure; write_bus,
apb and crossing, each with more than 3.7 ns of slack, and the whole block
(+0.108 ns) are not. The apb path, for one, has the same gates and
buffers in both columns. Its nets read 5 to 20% more load routed (0.038 to
0.046 pF, 0.047 to 0.053 pF, 0.062 to 0.066 pF), each of the ten stages
(drive-1 gates on up to eight loads) grew by 5 to 10%, and the path lost
0.27 ns at 5.3 ns of slack. One capacitance per layer does not follow such
local differences.

3. Sign-off
===========

Sign-off failed on the clock slew alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 552 s
           fail slew/func/typ_1p20V_25C: 297.18 ps (at most 150), u_walk3/a_dest[5]$_DFF_P_/CLK; 4 of 4451 pins over

The four pins are the registers of one leaf of walk 3's near gated net in
channel 1, 876 um across, just under the 1,000 um rule, with five antenna
diodes that the router added on it. On the placement estimate that leaf
slews 0.245 ns at the slow corner, where the frozen layout's slowest leaf
slews 0.182 ns. Setup passed at slow, hold at every corner, and DRC, LVS,
antennas, IR drop, bench, coverage, mutants and gate-level simulation
passed.

4. Next
=======

Run-32 also splits a leaf whose slowest clock pin slews more than 0.20 ns
at the slow corner on the placement estimate.
