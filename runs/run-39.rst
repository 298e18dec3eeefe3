.. ===========================================================================
.. run-39.rst : all three layouts with the SRAM pin diodes
.. ===========================================================================

=================================================
Run 39: All Three Layouts with the SRAM Pin Diodes
=================================================

Commit 40dbabd was cloned afresh and built with no ``build/`` folder, at
eight threads a flow. Against run-38 it restores the locked testbench,
keeps every piece of a blockage cut by a fixed cell, runs the background
GDS checks as plain commands and gives the derivative's ECO a setup margin
of 0.25 ns (``runs/run-38.rst``).

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record

It took 119 minutes and ended with exit status 2:

.. code-block:: text

   make signoff-compact: the project's own checks passed
   make signoff-compact: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: failed: signoff-a1 antenna-gds-a1
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF FAIL deming_lpm-a1 (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

1. A0 and the derivative
========================

Both passed sign-off and every project check, the GDS antenna check and
the floorplan check on the final database included. The ECO stages
reported:

.. code-block:: text

   Routed: setup -0.819 ns, hold -0.077 ns
   Weak drivers buffered: 23
   Routed: setup 0.122 ns, hold 0.024 ns
   Setup repaired: setup 0.254 ns, hold -0.211 ns
   Diode sram_diode_197 back on u_node1/net16430

The first two lines are A0's, the others the derivative's. The
derivative's queue-count path, which missed by 0.064 ns in run-38, has
+0.229 ns at sign-off. Its global route lies within 0.10 ns of the routed
database in five of nine groups (``signoff/pending``).

2. A1
=====

Change 1 taps bits 38 and 40 of node 3's word for its child base test. The
taps rerouted both nets, and the A0 gates ``u_walk3/_776_`` and ``_781_``,
below row D, were left on Metal3 joined to their driver only from Metal4
up:

.. code-block:: text

   A1: antenna violations on 2 nets, 2 of them new (A0 0)
   fail nets: 2 nets break an antenna rule: node3_word[38] on Metal3 at u_walk3/_776_/C (ratio 341.14, at most 200.00), node3_word[40] on Metal3 at u_walk3/_781_/A (ratio 233.21, at most 200.00)
   antenna-gds: Ant.b gate at (1342.74 1127.53), ratio 341.7 from Metal3
   antenna-gds: FAIL, 6 gates over the limit, 30 markers

The ECO's antenna repair found no free spare diode within its 100 um
reach, because the pin-edge groups of row D carry none. Its other two
remedies serve only gates of the change, whose 30 cells were all taken.
The rest of A1's sign-off passed (setup +0.230 ns, hold +0.022 ns), as did
``a1-check``, ``a1-equiv``, scan shift, the views and the XOR with A0.

Two remedies were tried on a copy of this build. ``repair_antennas
-jumper_only`` found the two violations and inserted no jumper, and the
nets routed again as before. A free spare diode up to 250 um away, taken
where no other remedy serves, cleared both in the router's check (spare
diodes 191 and 273 um from the gates), and ``antenna-gds`` passed on that
GDS. That rule is in the A1 ECO, and run-40 builds A1 with it on this
run's A0.

3. Figures
==========

The table below gives the layouts of run-39 against release 1.4 (run-37).

======================  ===========  ===========  ===========  ===========
Figure                  A0 run-37    A0 run-39    compact 37   compact 39
======================  ===========  ===========  ===========  ===========
setup slack             +0.378 ns    +0.291 ns    +0.083 ns    +0.229 ns
hold slack              +0.021 ns    +0.023 ns    +0.042 ns    +0.033 ns
cells placed            32,350       33,584       33,117       34,286
utilization             53.3%        53.9%        58.1%        58.7%
GDS antenna gates       10           0            not run      0
======================  ===========  ===========  ===========  ===========

The layout pictures and spare maps in ``doc/`` were made from this run's
routed databases. Not run: ``signoff run --release``.
