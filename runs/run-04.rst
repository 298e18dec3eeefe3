.. ===========================================================================
.. run-04.rst : clock trees, routing and the first GDS
.. ===========================================================================

=============================================
Run 04: Clock Trees, Routing and First GDS
=============================================

The flow ran from synthesis to the hand-off views (``make views``) with eight
threads on the floorplan of run 03. Global routing ended without overflow on
every layer and detailed routing without a violation.

Clock trees
===========

The first tree hung each SRAM at the clock input of its read clock gate.
With global-route parasitics the walk hop from ``u_walk5`` to the address of
``u_node6`` then missed setup by 0.985 ns. The walk registers sit behind
their own clock gate, and the gate cell (sg13g2_slgcp_1) drove the root
buffer of its subtree through 0.225 pF with 1.42 ns of slew, so they were
clocked 1.9 ns after the SRAM. An xor2_1 also drove the lane hop with 2.5 ns
of slew, which the Liberty limit allows. Three changes followed.

* Each SRAM joins the ungated tree net near it whose arrival comes latest
  while still 0.25 ns ahead of its first read register.
* The root buffer of every gated subtree (58) stands beside its gate.
* Repair at global route works to 40% of the slew limit and half the load
  limit (``SLEW_MARGIN``, ``CAP_MARGIN``).

``make report-clock`` on the final database gives the arrivals below (ns,
mean of early and late).

==================  =====  =====  =====  =====  ======
Group               Pins   Slow          Fast
------------------  -----  ------------  -------------
\                          mean   spread mean   spread
==================  =====  =====  =====  =====  ======
SRAM clock pins     9      2.198  0.500  1.041  0.213
read registers      544    2.775  0.332  1.310  0.226
core_clk port regs  1613   2.694  0.404  1.241  0.279
apb_clk port regs   144    0.608  0.012  0.273  0.012
==================  =====  =====  =====  =====  ======

Every SRAM is clocked ahead of its first read register, by 0.23 to 0.75 ns
at the slow corner and 0.17 to 0.33 ns at the fast one.

Routing and repair
==================

Detailed routing took 20 minutes with three antenna rounds and ended with no
violation and one antenna on a spare flop's clock pin in a closed strip.
Extracted, the write bus then reached the SRAM data pins up to 0.48 ns inside
their hold time. The ECO stage (``eco.tcl``) puts a delay cell after each of
the 73 write bus registers, repairs hold with the router's parasitics, gives
the antenna net the spare diode of its own group and routes the changed nets
again. The slack in the function mode, extracted and one corner a session
(``make report-slack``), is listed below.

====================  =======  ========  =======  ========
Stage                 Slow              Fast
--------------------  -----------------  -----------------
\                     setup    hold      setup    hold
====================  =======  ========  =======  ========
clock tree (placed)   +0.433   +0.062    +2.813   +0.060
global route          -0.242   +0.155    +2.947   -0.099
routed                +0.561   -0.477    +3.492   -0.203
after the ECO         +0.561   -0.283    +3.492   -0.144
====================  =======  ========  =======  ========

Hold TNS after the ECO is -5.31 ns at the slow corner and -4.09 ns at the
fast one, on the address of ``u_nexthop`` and a few scan inputs
(``u_result/res_data[32]`` SCD). The SPEF that the flow writes lacks the
nets created by ``write_bus.tcl`` and the ECO (STA-1652 on their nodes), so
repair inside the ECO saw too little hold miss. The router ended the ECO with
no violation and one antenna, on ``node5_word[19]`` at a gate of
``u_cmd_core``.

The final database has 32,889 cells (fill excluded) and 610,658 um2 of
cell area, 57.2% of the core outside the macros, against the
specification's 56%. Placement had 500,203 um2, and the repair at global
route (598 buffers), the trees, hold buffers, 326 diodes and the write bus
delay cells account for the rest. The flow's own IR analysis reads 60 mV on
VDD with every TopMetal1 pin as a source.
