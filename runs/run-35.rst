.. ===========================================================================
.. run-35.rst : memory test over APB and the scan report
.. ===========================================================================

=============================================
Run 35: Memory Test over APB and Scan Report
=============================================

A clean clone of commit 79b5524 with an empty ``build/`` ran ``make
memory-test memory-test-bad`` at four jobs, with a CI run of the same
commit sharing the machine. The same clone then ran ``make scan-report``
on the final databases of run-34's three layouts (A0, A1 and the compact
derivative, rebuilt at commit 4365ec9 with run-34's final DEF by md5). No
flow stage, layout or sign-off run was made.

1. Memory test
==============

The march test (Deming-LPM Integration Notes, section 8) ran on A0's RTL
with the kit's behavioral SRAM models under Verilator 5.046. The fault-free
run passed, and each of the three fault runs failed with exactly the lines
of its case:

.. code-block:: text

   build: built (20.1 s)
   PASS good: MEMTEST PASS: 77824 reads and 73472 writes of 9 tables, no miscompare (20.0 s)
   memory-test: PASS, the nine tables passed the march test (40 s)
   build: reused, sources unchanged (0.1 s)
   PASS level0_parity_stuck1: MEMTEST FAIL: 8 miscompares in 1 word (18.7 s)
   PASS nexthop_address: MEMTEST FAIL: 4 miscompares in 2 words (20.7 s)
   PASS node3_stuck0: MEMTEST FAIL: 9 miscompares in 1 word (18.8 s)
   memory-test-bad: PASS, each of 3 faults failed with exactly its expected lines (21 s)

The figures of the fault-free run are listed below. The fault runs gave
the same cycle counts.

==============================  ==============  ============================
Figure                          Value           Meaning
==============================  ==============  ============================
``memtest_core_cycles``         5,719,055       reset release to the end
``memtest_apb_cycles``          2,287,622       reset release to the end
``memtest_time_us``             45,752.442      simulated test time
``memtest_table_reads``         77,824
``memtest_table_writes``        73,472
``memtest_write_apb_cycles``    9 to 16         one word written
``memtest_read_apb_cycles``     10 to 20        one word read
cycles a word, tables 0 to 8    13.83, 12.00,   ``apb_clk`` cycles
                                13.89, 13.89,
                                14.89, 14.97,
                                15.97, 16.97,
                                17.94
wall time                       62 s            build, the fault-free run,
                                                then the three fault runs
                                                side by side
==============================  ==============  ============================

The fault reports match the signatures derived from the algorithm in
``tests/cases/memory_faults/README.rst``. The stuck-at-0 cell fails at the
nine reads that expect a 1 in bit 37, the parity cell stuck at 1 at the
eight reads that expect parity 0, and the address fault at 0x1c1 in the
two elements that go up and at 0x041 in the two that go down.

2. Scan report
==============

``make scan-report`` gave the lines below for A0, and the same capture and
write enable registers for A1 and the derivative.

.. code-block:: text

   chain  clock      length  capture A_DOUT  drive MEN/WEN/REN  drive ADDR/DIN
   0      core_clk      615             128                  0               2
   4      core_clk      615              32                 12              26
   5      core_clk      615             256                 68             127
   6      core_clk      616             128                 49             135
   all                 4463             544                129             296
   SCAN REPORT PASS: 544 registers capture macro outputs, 129 drive macro enables, 296 drive macro address or data, 1682 cells are seen only at macro inputs

A1 gave 174 registers in the fan-in of the enables, 305 in that of the
address and data pins and 1,686 cells seen only at macro inputs, and the
derivative 174, 305 and 1,744. The walk change adds the child base decode
to the enables' fan-in. On run-34's A0 netlist with chain 3 cut at
``scan_in[3]`` (the cut of ``make scan-shift-bad``) the report failed as it
must:

.. code-block:: text

   FAIL chain 3: trace breaks after scan_in[3] (0 scan inputs, 0 ports on net scan_in[3])
   SCAN REPORT FAIL: a chain does not trace

3. Stepping A1
==============

A second clean clone, of commit 60bdc10, ran ``make memory-test-a1``, which
runs the same march on A1's patched RTL, and then ``make memory-test
memory-test-bad`` again on A0's RTL. Both gave the figures of section 1:

.. code-block:: text

   build: built on /var/cache/deming-lpm/run35b/build/a1/rtl (16.5 s)
   PASS good: MEMTEST PASS: 77824 reads and 73472 writes of 9 tables, no miscompare (17.0 s)
   memory-test: PASS, the nine tables passed the march test (33 s)

A1's run took 2,287,622 ``apb_clk`` cycles (45,752.442 us), as A0's, and
A0's runs on that commit passed and failed as in section 1 in 50 s.

4. Found and not run
====================

The project's testbench drives APB from a process that waits on
``apb_clk`` edges and assigns the bus with nonblocking assignments at the
rising edge. Under Verilator 5.046 a value assigned that way reaches a
register clocked at the same edge, where the language rules and Icarus
give the old value (a ten-line example shows it; a driver in an ``always``
block on the edge is not affected). The memory test's first APB master
lost every staging write this way, so it drives and samples the bus at
falling edges. The testbench passes with its own timing under Verilator,
and it is not run under another simulator. This is listed in the
Integration Notes, section 12.

Not run: the memory test on a netlist, the fault cases on A1's RTL, and any
ATPG, since no ATPG tool is installed. The scan report's figures rest on the netlist
of each final layout and on no pattern.
