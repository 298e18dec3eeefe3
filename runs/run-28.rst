.. ===========================================================================
.. run-28.rst : compact derivative on the platform's estimates
.. ===========================================================================

====================================================
Run 28: Compact Derivative on the Platform Estimates
====================================================

The first build of ``deming_lpm_compact`` from A1's RTL to global route
(``make compact-route-global NUM_CORES=8``), on the working tree before
commit b54f124, with the platform's layer RC for the estimates. It judged the
outline of ten rows fewer before the estimates were changed.

1. Floorplan
============

The outline script sized the channels from the synthesized cells:

.. code-block:: text

   Channel cell area (grown)  1: 410504 um2  2: 121007 um2
   Channel heights            1: 355.32 um  2: 143.64 um
   Channel 1 local density    79.6%
   Core 1740.96 x 1304.10 um, lanes 84.48 um, macro gap 2.40 um
   Slot rows                  A 2, u_level0 106, B 148, C 202, D 292 of 345
   Spare groups: 245 strip, 208 pin edge, 67 grid, 33229 um2

Channel 2 came out at 38 rows as on the frozen outline, and channel 1 lost
all ten rows. The grid holds 67 spare groups where the frozen outline held
80, since the core is shorter.

2. Results
==========

The tree step ended at +0.03 ns of setup (A0 in run-27: +0.05 ns), and the
global route had no overflow:

.. code-block:: text

   Metal2          152326         68811           45.17%             0 /  0 /  0
   Metal3          220612        112833           51.15%             0 /  0 /  0
   Metal4          251386         37586           14.95%             0 /  0 /  0
   Metal5          319741        105003           32.84%             0 /  0 /  0
   Total           944065        324233           34.34%             0 /  0 /  0

Repair at global route left -0.141 ns on ``u_walk3/a_next_hop[5]`` on the
platform's estimate. On run-27 the same estimate read +0.395 ns where the
routed database read -0.737 ns on the extraction, so this figure did not
say how the layout would route, and the run was not taken further.

3. Decision
===========

The outline holds at global route without overflow. The flow's estimates
were fitted to the extraction before any detailed route (run-29).
