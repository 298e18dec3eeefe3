.. ===========================================================================
.. run-40.rst : stepping A1 with a farther spare diode
.. ===========================================================================

==============================================
Run 40: Stepping A1 with a Farther Spare Diode
==============================================

In run-39 stepping A1 broke the antenna rule on two nets that change 1
reroutes, at the A0 gates ``u_walk3/_776_`` and ``_781_``, with no free
spare diode within the repair's 100 um (``run-39.rst``). Commit 018af16
let such a gate, which can take neither a repeater nor a moved driver,
take a free spare diode up to 250 um away as the last remedy. A1 was built
with it on run-39's A0 in run-39's build folder at eight threads, and its
sign-off and checks were run as ``make signoff`` runs them:

.. code-block:: sh

   make signoff-a1 SIGNOFF_A1_FLAGS=--record
   make a1-check a1-equiv scan-shift-a1 views-a1 xor-a1 xor-bad

Only the A1 stage ran again, and the repair took the two diodes:

.. code-block:: text

   A1: spare diode spare_505_8_sg13g2_antennanp on node3_word\[38\], 191.3 um from u_walk3/_776_
   A1: spare diode spare_503_8_sg13g2_antennanp on node3_word\[40\], 272.7 um from u_walk3/_781_
   A1: antenna violations on 0 nets, 0 of them new (A0 0)

Sign-off's antenna check passed. ``antenna-gds`` passed on a trial build of
the same rule in a copy of the folder, whose repair took the same two
diodes. Setup was +0.223 ns and hold
+0.022 ns. The routing and LVS checks failed on one short:

.. code-block:: text

   fail shorts: 1 shorts: net4455 to node3_word[38] on Metal2 at 1432.800 1026.900 um
   fail shorts: 1 shorts: node3_word[38] [u_cmd_core/_3866_/B (1345.44, 1090.53)] with net4455 [u_node5/u_macro/A_BM[43] (1274.00, 910.98)]

The diode's wire crossed the tie net of ``u_node5``'s ``A_BM[43]``, which
keeps its A0 wiring. The A1 route holds such wires fixed, and the router's
own count then reports no short against them (run-24), so the ECO saw 0
routing violations. A short is a worse fault than the antenna ratio, so
commit ffabee7 takes the rule out again, and A1 builds as in run-39.

The sign-off antenna miss and the GDS check's miss stand in
``signoff/pending`` with run-39's figures. A remedy that keeps A0's wires
clear, such as a diode route checked against the fixed wires before it is
kept, is not written yet.
