.. ===========================================================================
.. run-06.rst : second whole sign-off run
.. ===========================================================================

======================================
Run 06: Second Whole Sign-Off Run
======================================

Commit 4ded005 changed the RTL after freeze, with the reason from run-05:
the channel-1 read-back select now takes a local copy of the table number,
one edge after the command engine's register, so the east-lane hop leaves
the path to ``u_readback/near_word``. The bench, coverage and mutants passed
unchanged. The flow ran from synthesis to the views in 36.1 minutes at
eight threads, and the whole sign-off run took 22.5 minutes. It was made
with ``--record``, and its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 34 s
   FAIL  electrical   13 of 20 items passed, 74 s
   OPEN  slack        38 of 39 items passed, 77 s
   OPEN  clocks       14 of 16 items passed, 142 s
   OPEN  lvs          10 of 11 items passed, 566 s
   OPEN  drc          3 of 17 items passed, 1344 s
   SIGNOFF FAIL deming_lpm (not signed off): 23 passed; failed: antenna,
   electrical, record; open: drc, lvs, slack, clocks

The record failure was the stale pending row of run-05, since removed.
Structure now passes with the reserved key bits allowed. The results before
and after are listed below.

==========================  ===============  ===============
Figure                      run-05           run-06
==========================  ===============  ===============
setup slack, slow corner    -1.191 ns (30)   -0.559 ns (7)
setup TNS, slow corner      -9.324 ns        -1.781 ns
hold slack, worst corner    +0.035 ns        +0.036 ns
clock-pin slew, typical     690 ps           736 ps
antenna violations          0                3
DRC markers                 4,403            4,401
cell area                   605,135 um2      603,816 um2
power, IR drop              30.9 mW, 0.65%   30.7 mW, 0.65%
==========================  ===============  ===============

The worst setup path now runs from ``u_cmd_core/wr_table`` through the
command engine's own read-back select to ``cmd_rdata``, the same kind of
fault inside channel 2, where the table number's many loads in both
channels spread its buffer tree. The electrical failures moved from the
ECO's delay cells to spare scan flops whose outputs drive the next link of
their chain across a channel (393 fF against 300 fF), and the write-bus
slew failures of run-05 are gone. The router's antenna repair left three
nets at ratios up to 224. DRC and LVS are unchanged, as expected, since the
row clearance at the macros is not yet built. The project's own checks gave
the same results as in run-05 (utilization 56.5%, spare reach 130.8 um,
scan shift, reset and clock checks passing).

Every failure stands in ``signoff/pending``.
