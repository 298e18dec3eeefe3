.. ===========================================================================
.. run-32.rst : compact derivative with leaves split by slew
.. ===========================================================================

================================================
Run 32: Compact Derivative, Leaves Split by Slew
================================================

The compact derivative built again from the tree step (``make compact-gds
NUM_CORES=8``, commit b6f50f9, placement unchanged from run-29), and ``make
signoff-compact SIGNOFF_FLAGS=--record`` on it, which recorded its row in
``runs/signoff.csv``. The tree step now also splits a leaf whose slowest
clock pin slews more than 0.20 ns at the slow corner on the placement
estimate. (Run number 31 is the rebuild of the steppings.)

1. Results
==========

The tree step split seven leaves (five by span, two more by slew) and ended
at +0.26 ns, with its latest branch at 2.802 ns. Global route had no
overflow (Metal2 46.0%, Metal3 52.1%, Metal4 15.3%, Metal5 33.9%) and its
repair ended at +0.276 ns. The detailed route ended with no violation. The
ECO stage had no setup to repair and rerouted four nets for hold:

.. code-block:: text

   Routed: setup 0.195 ns, hold 0.028 ns
   Weak drivers buffered: 0
   Nets routed again: 4

The worst slack by stage and group is listed below, in ns at the slow
corner (``make compact-report-stages``); the routed column is the
extraction that the ECO stage reads.

==========  ========  ========  ============  ========  ======================
Group       Placed    Tree      Global route  Routed    Global route - routed
==========  ========  ========  ============  ========  ======================
sram_read   +0.469    +0.737    +0.737        +0.756    -0.019
walk        +1.592    +0.820    +0.822        +0.706    +0.116
key_ride    +0.550    +0.261    +0.355        +0.413    -0.058
write_bus   +6.005    +4.769    +4.676        +4.453    +0.223
ports_in    +1.530    +0.274    +0.499        +0.351    +0.148
ports_out   +3.016    +3.116    +2.997        +2.986    +0.011
apb         +5.368    +5.215    +5.608        +5.302    +0.306
crossing    +4.093    +3.960    +4.010        +3.762    +0.248
all         +0.084    +0.261    +0.271        +0.195    +0.076
==========  ========  ========  ============  ========  ======================

Routed setup before the ECO is +0.195 ns, against the target of -0.16 ns.
Four groups are within 0.10 ns of the routed figure, the whole block among
them; walk and ports_in miss by 0.016 and 0.048 ns, and write_bus, apb and
crossing, with more than 3.7 ns of slack, by up to 0.206 ns
(``signoff/pending``, row correlation).

2. Checks on the final layout
=============================

``make compact-check-floorplan`` on the final database was clean:

.. code-block:: text

   NOTE utilization 58.0% (591799 um2 of cells over 1020078 um2 outside macros)
   NOTE channel_1 density 70.9% (409682 um2 of cells in 578197 um2 free)
   NOTE channel_2 density 55.7% (144310 um2 of cells in 259159 um2 free)
   NOTE lane crossings west 105, east 145 (by the mean x of each net's pins)
   NOTE spare cells 33229 um2, 5.6% of cell area
   NOTE spare groups 520, farthest core point 99.2 um from one, at (1750.1 1211.3)

Scan shift passed on all eight chains and the four-state reset check
passed. ``make compact-report-clock`` gave at the slow corner:

.. code-block:: text

   core_clk registers      4304    2.191    2.661    2.960    0.769
     gated                 3780    2.407    2.662    2.960    0.553
     ungated                515    2.527    2.665    2.800    0.273
   core_clk port regs      1613  worst 0.181 ns from the mean 2.654 (limit 0.300)
   Clock pin slew at the slow corner: worst 220 ps at u_level0/read_word[3]$_DFF_P_/CLK, 1 of 4469 pins over 150 ps

and at the typical corner 200 ps on the same pin, which fails the check.
The leaf buffer of that register stands west of ``u_level0`` with three
other registers of the level-0 read word and drives this one east of the
macro, 380 um along x and 95 um down, round the macro's blocked layers. Its
placement estimate stayed under 0.20 ns.

3. Sign-off
===========

Sign-off failed on the clock slew alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 199.59 ps (at most 150), u_level0/read_word[3]$_DFF_P_/CLK; 1 of 4451 pins over
   SIGNOFF FAIL deming_lpm_compact (not signed off): 28 passed; failed: clocks

Setup passed at +0.195 ns (slow, the credit path) and hold at +0.047 ns
(fast), with DRC 0, LVS clean, antennas, IR drop 0.08%, bench (1000
permille, 18 cycles), coverage 100% and mutants 100% and 95%. The die is
2,336,619 um2 and the workload's power 24.1 mW. Its figures are recorded
in ``runs/signoff.csv``. The final layout on sign-off's own slow extraction
(``make compact-report-signoff-paths``, from the copy
``6_final_signoff_slow.spef``) read +0.195 ns in the whole block.
