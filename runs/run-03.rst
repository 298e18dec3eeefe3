.. ===========================================================================
.. run-03.rst : global routing through the lanes
.. ===========================================================================

=====================================
Run 03: Global Routing Through Lanes
=====================================

Global routing was judged on the placed database of commit 610d5a6 with the
flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5) and 30 congestion iterations (``flow/deming_lpm/congestion.tcl``).
The overflow by floorplan region showed that nearly all of it lay over rows
B and C between the lanes, where no capacity exists below Metal5:

.. code-block:: text

   OVERFLOW Metal2      345   B-C/east 90, B-C/middle 192, B-C/west 56, ...
   OVERFLOW Metal4     2718   B-C/east 89, B-C/middle 2510, B-C/west 62, ...

More nets had to cross between the channels than the two lanes could carry,
so the router pushed the rest over the macros. Two causes were found.

* Cells stood in the lanes (1,070 of them beside the macro rows), and their
  pins took Metal2 and Metal3 tracks that the crossings needed.
* Placement buffered the write bus (``wr_addr``, ``wr_data`` from
  ``u_cmd_core`` to all nine tables) in trees that branched in both
  channels, so many bits crossed twice, once in each lane. Buffer segments of
  such trees made 152 of the 355 crossing nets.

The fixes were placement blockages over the lanes beside row A and beside
rows B to C (``macros.tcl``), and a step ahead of resizing
(``write_bus.tcl``) that takes the placement buffers out of every net
between the channels and puts one buffer among its far-side loads. Each of
those 113 nets then crosses once, in the lane that the router picks, and
resizing buffers each side again. The overflow after each change is listed
below.

====================================  =======  =======  =======  =======  =======
Placed database                       Metal2   Metal3   Metal4   Metal5   Total
====================================  =======  =======  =======  =======  =======
commit 610d5a6                        442      16       2,632    0        3,090
lanes blocked                         345      10       2,718    10       3,083
lanes blocked, one crossing per net   0        0        0        0        0
====================================  =======  =======  =======  =======  =======

Blocking the lanes alone moved little, because the crossings still
outnumbered the tracks. With one crossing per net the lanes carry every
crossing. Placed timing at the slow corner with ideal clocks rose from
+0.386 ns to +0.496 ns (the label SRAM to its read register), and the write
bus kept +5.72 ns. The spare groups fell from 402 to 388, since none stand
in a blocked lane.

The flow's own global route (``make route-global``), after the clock tree and
its hold buffers, then showed two further causes, fixed in turn.

* The tree and 339 hold buffers raised the crossings from 285 to 317 nets,
  while Metal2 held back by 65% and Metal4 by 15% leave about 162 tracks in
  a lane. Region adjustments only lower a layer's capacity (a region at 0.1
  over the west lane lowered Metal2 from 99,977 to 99,281), and over the
  macros they broke the capacity count, so the layers are now held back by
  45% (Metal2) and 10% (Metal4) everywhere, about 197 tracks a lane.
* Buffers legalized into the spacer and the strips, and the spare flops in
  the spacer, drew clock, scan enable and chain nets straight across row C.
  The spacer now holds gate groups only, and blockages fill the gaps between
  groups in the spacer and the strips.

==========================================  =======  =======  =======  =======  =======
Database after the clock tree               Metal2   Metal3   Metal4   Metal5   Total
==========================================  =======  =======  =======  =======  =======
holds 0.65 and 0.15                         387      35       1,302    5        1,729
spacer and strips closed                    241      105      38       3        387
spacer gate groups only                     0        0        0        0        0
==========================================  =======  =======  =======  =======  =======

