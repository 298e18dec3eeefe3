.. ===========================================================================
.. run-27.rst : release run of release 1.2
.. ===========================================================================

==============================================
Run 27: Release Run, Both Steppings Signed Off
==============================================

Commit b1f5e0a was cloned afresh and built with no ``build/`` folder:

.. code-block:: sh

   make NUM_CORES=8 signoff SIGNOFF_CONFIG="signoff/deming_lpm.toml --record" \
        SIGNOFF_A1_FLAGS=--record

The run took 160 minutes (run-25: 133.5), with a CI run and sign-off
item runs sharing the machine for part of it. The assertion edit of b473833 left the
synthesis output as it was, and every A0 stage gave run-25's figures again
(``Routed: setup -0.920 ns``, ``Weak drivers buffered: 19``). The A1 ECO
placed its gates as run-26's second trial did, with the antenna repeater
beside the hold gate and the three gates of change 3:

.. code-block:: text

   A1: 2  u_cmd_core/a1_run_repeated  sg13g2_and4_1  spare_333_2_sg13g2_and4_1  6.5 um  (827.52 604.80), repeater for the antenna rule at spare_333_4_sg13g2_nor2b_1
   A1: antenna violations on 0 nets, 0 of them new (A0 0)
   A1: change 1: 30 gates and 0 flop, 30 of 30 spare cells
   A1: change 2: 19 gates and 1 flop, 20 of 30 spare cells
   A1: change 3: 3 gates and 0 flop, 3 of 30 spare cells
   SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record
   COMPARE PASS
   compared 15796 outputs over 5547 inputs; unmatched registers: gold 307 outputs, 921 inputs; gate 89 outputs, 267 inputs
   equivalent
   XOR PASS: no front-end layer differs
   SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Results of each check:

=====================  ============================  ==================================
Check                  A0                            A1
=====================  ============================  ==================================
sign-off verdict       PASS (29 checks)              PASS (30 checks)
setup, slow, func      +0.078 ns, ``u_node1``        +0.037 ns, ``is_table`` to
                       read register to ``u_node2``  ``bubble_count[13]``
                       address
setup, slow, shift     +2.986 ns                     +2.544 ns
hold, every corner     +0.025 ns                     +0.027 ns
electrical             pass                          pass
antenna                0 nets                        0 nets
frozen                 n/a                           pass, no cell added, moved or
                                                     resized, 179 nets rerouted
drc, lvs               0 markers, clean              0 markers, clean
IR drop, power         0.08% (0.971 mV), 23.9 mW     0.08% (0.972 mV), 23.9 mW
clock-pin slew, typ    130 ps                        131 ps
coverage, mutants      100%, 100%; 100%, 95%         100%, 100%; 100%, 95%
floorplan check        clean, utilization 53.2%,     same cells
                       spare 6.0%, reach 98.9 um
scan shift             8 chains                      8 chains, spare flop in place
a1-check               n/a                           PASS, 0 untouched nets rerouted
a1-equiv               n/a                           equivalent
views                  built                         built
XOR through Contact    n/a                           empty; the moved-cell bad case
                                                     fails as it must
release bars           PASS (30 checks)              PASS (31 checks)
=====================  ============================  ==================================

``signoff run --release`` ran on the same build, for each configuration,
after ``make signoff``; it compares the run's figures with
``runs/signoff.csv`` as this run wrote it:

.. code-block:: text

   SIGNOFF PASS deming_lpm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deming_lpm-a1: 31 passed; not applicable: rebuilt, levels, faults

The walk hop with change 1 beside A0's, worst path of each group at the
slow corner on the flow's own extraction (``report_paths.tcl`` on each
``6_final`` database):

==========  ==========  ==========  ======================================================
Group       A0 ns       A1 ns       Path
==========  ==========  ==========  ======================================================
walk        +0.465      +0.494      ``u_node1/read_word[0]`` to ``u_node2/u_macro``
key_ride    +0.730      +0.778      ``u_walk2/b_dest[18]`` to ``u_walk3/a_next_hop[7]``
sram_read   +0.887      +0.889      ``u_node1/u_macro`` to a read register
apb         +6.085      +6.007      ``apb_paddr`` to ``table_data_hi[11]``
==========  ==========  ==========  ======================================================

Stepping A1 before and after this release:

=====================  ==================  ==================
Item                   run-25 (4dd0a8a)    run-27 (b1f5e0a)
=====================  ==================  ==================
antenna nets           1                   0
setup on ``is_table``  +0.012 ns           +0.037 ns
walk hop (change 1)    +0.496 ns           +0.494 ns
nets rerouted          168                 179
untouched rerouted     0                   0
change 1 cells         30                  30
change 2 cells         19                  20 (repeater)
change 3 cells         --                  3
mutants (all)          93.3%               100%
=====================  ==================  ==================

Nothing failed in this run. Gate-level simulation, the frozen check and
the XOR ran on the final databases as above. The random-start reset runs
are part of CI and were not part of this run.
