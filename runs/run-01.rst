.. ===========================================================================
.. run-01.rst : first placement of the trial netlist
.. ===========================================================================

=====================================
Run 01: First Placement of the RTL
=====================================

The whole RTL at ``KEY_QUEUE_DEPTH`` 16 was synthesized (ABC area script,
hierarchical, scan flops replaced before the grid) and placed on the planned
row stack, core 1,699.52 x 1,353.24 um, at commit f11e604 with eight threads.
Placed timing met with +0.403 ns at the slow corner with ideal clocks.

A global route of the placed database, run once outside the flow, ended with
heavy overflow over rows B and C, where a vertical wire can cross only in
the 65 um lanes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total           798445        351868           44.07%            11 / 20 / 19416

Overflow by layer was 7,962 on Metal2, 2,591 on Metal3, 8,661 on Metal4 and
202 on Metal5. The floorplan check counted 224 crossing nets in the west lane
and 328 in the east, against about 175 usable tracks a layer. Sorting the
crossing nets by driver showed 221 of them inside ``u_cmd_core``: the
nine-way, 64-bit read-back select had been placed near its sources in
channel 1, so its inner nets crossed to the command engine in channel 2.

The fix was a read-back register in channel 1 that selects among the five
channel-1 tables, so that only its 64-bit word crosses (run-02).
