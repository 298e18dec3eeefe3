.. ===========================================================================
.. run-02.rst : placement with the channel-1 read-back register
.. ===========================================================================

==========================================
Run 02: Channel-1 Read-Back Register
==========================================

Commit f728bd4 adds ``lpm_readback_mux`` beside the channel-1 tables. The
flow through global placement (``make ci-flow``) took 3 min 38 s at eight
threads, and the early sign-off run passed its constraint checks in both
modes.

Lane crossings fell as listed below.

=====  =========  ========
Lane   run-01     run-02
=====  =========  ========
west   224        198
east   328        157
=====  =========  ========

Of the 355 crossing nets, 152 are segments of buffered long nets (mostly the
write bus to the five channel-1 macros), 64 are the read-back word and about
40 each are the walk state at the two hops. The west lane is still above its
usable 175 tracks, so global routing is judged in the next run.

The worst paths by group at the slow corner after placement are listed below
(``make report-place``).

==========  ========  =====  ================================================
Group       WNS ns    Depth  Worst path
==========  ========  =====  ================================================
SRAM read   +0.392    2      ``u_label`` macro to its read register
walk        +2.295    23     ``u_node1`` read register to ``u_node2`` address
key ride    +1.334    28     ``u_walk3`` stride bits to ``u_walk4`` state
write bus   +4.995    7      ``u_cmd_core`` write data to ``u_level0``
ports in    +1.905    9      ``key_valid`` to the queue write pointer
ports out   +2.050    2      ``res_valid`` register to its port
APB         +6.433    14     ``apb_paddr`` to the staging register
crossing    +4.100    12     command fields to the write bus registers
all         +0.386    17     label read register to a queue entry
==========  ========  =====  ================================================

The design's worst path is the pop-and-route decision, from the label word's
read register through parity and the action decode to the recirculated key's
queue entry. Utilization by the plan's definition is 47.2% (504,351 um2 of
cells over 1,068,387 um2 outside the macros), with channel 1 at 58.3% and
channel 2 at 43.6% density.

The placed cells are listed below by kind.

==============  ======  ==========
Kind            Cells   Area um2
==============  ======  ==========
flip-flops      4,364   277,133
logic           11,880  110,600
buffers         4,377   32,799
tie cells       6,141   44,569
clock gates     58      1,789
spare cells     2,652   37,460
==============  ======  ==========

Note that one tie cell stands at every flip-flop without a reset, because
every IHP flip-flop has a reset pin.
