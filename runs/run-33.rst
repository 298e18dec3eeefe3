.. ===========================================================================
.. run-33.rst : compact derivative, clock slew repaired in the ECO stage
.. ===========================================================================

=================================================
Run 33: Compact Derivative, Clock Slew in the ECO
=================================================

Run-32's routed database (``5_3_fillcell.odb`` with its extraction, commit
b6f50f9) taken through the ECO stage again with the rule of commit 6f70250,
in a folder of its own: ``flow/deming_lpm_compact/eco_clock.tcl`` moves a
register whose clock pin slews more than 0.15 ns at the slow corner on the
extraction to a leaf buffer of its own, on its leaf's input net. The stage
was run by hand with ``ECO_CLOCK_TCL`` in the environment, as the setup now
sets it, then the final report and GDS (``do-5_route.sdc do-finish do-gds``,
``NUM_CORES=8``). Sign-off ran on that folder's results
(``signoff run signoff/deming_lpm_compact.toml -D results=...``).

1. Results
==========

The rule moved one register, the one that broke the limit in run-32:

.. code-block:: text

   Routed: setup 0.195 ns, hold 0.028 ns
   Clock pin u_level0/read_word[3]$_DFF_P_/CLK (0.027 ns) takes clock_eco_leaf_0 on clknet_2_3_0_clock_gate_u_level0_u_read_gate_net
   Registers moved to a leaf of their own: 1

The slew printed is the one after the move. The detailed route of the
changed nets ended with no violation.

2. Sign-off
===========

Sign-off passed every check, the record against run-32's row of
``runs/signoff.csv`` included (the row is run-32's; run-33 was not run with
``--record``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 465 s
           pass slew/func/typ_1p20V_25C: 96.486 ps (at most 150), u_walk2/b_dest[13]$_DFF_P_/CLK; 0 of 4451 pins over
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deming_lpm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.195 ns at slow and hold +0.047 ns at fast, as in run-32, with
33,008 cells placed (run-32: 33,007). The ``clocks`` row of
``signoff/pending`` was taken out for this run, since sign-off fails a row
under which nothing fails.

3. Not run
==========

The project's own checks (floorplan, scan shift, four-state reset,
``report-clock``) and the views were run on run-32's layout and not again
on this one, which differs by the one buffer and its rerouted nets. The
stage ran outside the make flow, so ``make compact-gds`` on commit 6f70250
has not been run; a build from an empty ``build/`` runs it.
