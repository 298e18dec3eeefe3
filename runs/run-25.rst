.. ===========================================================================
.. run-25.rst : release run of release 1.1
.. ===========================================================================

==================================================
Run 25: Release Run, A0 Signed Off, A1 One Open
==================================================

Commit 4dd0a8a was cloned afresh and built with no ``build/`` folder:

.. code-block:: sh

   make NUM_CORES=8 signoff SIGNOFF_CONFIG="signoff/deming_lpm.toml --record" \
        SIGNOFF_A1_FLAGS=--record

The run took 133.5 minutes. Every A0 stage gave run-22's and run-23's
figures again (``Routed: setup -0.920 ns``, ``Weak drivers buffered: 19``, 5
hold buffers). The A1 ECO of run-24 placed change 2 as in its third trial,
took three spare diodes and left one antenna net:

.. code-block:: text

   A1: 3 repeaters on a path of 2140 um from a1_seen_1, a1_seen_2, a1_seen_3
   A1: change 2: 18 gates and 1 flop, 19 of 30 spare cells
   A1: 30626 nets held as fixed wiring
   A1: antenna violations on 1 nets, 1 of them new (A0 0)
   SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN deming_lpm-a1 (not signed off): 29 passed; open: antenna; not applicable: rebuilt, levels, faults, record
   COMPARE PASS

Results of each check:

=====================  ============================  ==================================
Check                  A0                            A1
=====================  ============================  ==================================
sign-off verdict       PASS (29 checks)              OPEN (29 pass, antenna open)
setup, slow, func      +0.078 ns, ``u_node1``        +0.012 ns, ``is_table`` to
                       read register to ``u_node2``  ``bubble_count[13]``
                       address
hold, every corner     +0.025 ns                     +0.027 ns
electrical             pass                          pass
antenna                0 nets                        1 net open, ``u_cmd_core/a1_run``,
                                                     234.50 against 200 on Metal3
frozen                 n/a                           pass, no cell added, moved or
                                                     resized, 168 nets rerouted
drc, lvs               0 markers, clean              0 markers, clean
IR drop, power         0.08% (0.971 mV), 23.9 mW     0.08% (0.971 mV), 23.9 mW
clock-pin slew, typ    130 ps                        131 ps
coverage, mutants      100%, 100%; 100%, 95%         100%, 99.0%; 93.3%, 95%
floorplan check        clean, utilization 53.2%,     same cells
                       spare 6.0%, reach 98.9 um
scan shift             8 chains                      8 chains, spare flop in place
a1-check               n/a                           PASS, 0 untouched nets rerouted
a1-equiv               n/a                           equivalent
views                  built                         built
XOR through Contact    n/a                           empty; the moved-cell bad case
                                                     fails as it must
=====================  ============================  ==================================

The walk hop with change 1 beside A0's, worst path of each group at the
slow corner on the flow's own extraction (``report_paths.tcl`` on each
``6_final`` database):

==========  ==========  ==========  ======================================================
Group       A0 ns       A1 ns       Path
==========  ==========  ==========  ======================================================
walk        +0.465      +0.496      ``u_node1/read_word[0]`` to ``u_node2/u_macro``
key_ride    +0.730      +0.776      ``u_walk2/b_dest[18]`` to ``u_walk3/a_next_hop[7]``
sram_read   +0.887      +0.889      ``u_node1/u_macro`` to a read register
==========  ==========  ==========  ======================================================

The A1 figures before and after the ECO of run-24:

=====================  ==================  ==================
Item                   run-23 (110858b)    run-25 (4dd0a8a)
=====================  ==================  ==================
setup, slow, func      -3.648 ns           +0.012 ns
setup, slow, shift     -0.091 ns           +2.962 ns
electrical items       10                  0
antenna nets           3                   1
untouched rerouted     21 (1 clock)        0
change 2 cells         16                  19
=====================  ==================  ==================

The open antenna net is the one of run-24's first trial; its cause and the
attempts are in ``run-24.rst`` and ``signoff/pending``. ``signoff run
--release`` was not run, because A1 has an open item.
