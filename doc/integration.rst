.. ===========================================================================
.. integration.rst : what the chip provides around the slice
.. ===========================================================================

================================
Deming-LPM Integration Notes
================================

Deming-LPM is placed twice on the chip, once for each traffic direction. Each
instance sits between the parser, which sends it keys, and the header editor,
which takes its results and returns credits, and it is configured over APB.
These notes give what the chip must provide around one instance and how
the instance is tested in production. Ports, word
formats and registers are defined in the Deming-LPM Interface Specification,
and the floorplan and timing budgets in the Deming-LPM Specification.

1. Clocks
=========

The slice takes two clocks, listed below.

============  ========  =======================================================
Clock         Rate      Relation
============  ========  =======================================================
``core_clk``  125 MHz   the GbE byte clock, common to the parser and the
                        header editor, which launch and capture the key, result
                        and credit ports on it
``apb_clk``   50 MHz    asynchronous to ``core_clk``, no phase or frequency
                        relation assumed
============  ========  =======================================================

The port budgets are counted from the mean arrival of each clock at the
slice's port registers, so the chip's clock tree must balance the slice's
insertion delay, which the hand-off timing views give. A0's views of
run-39 (commit 40dbabd, ``clock_insertion.txt`` beside the views) give the
figures below, in ns, from the clock pin to the clocked pins; the register
mean is the rising edge's mean arrival at the flops. Stepping A1 keeps A0's
tree, and its views are written the same way.

======  ============  =============  =============  =============
Corner  Clock         min (rise)     max (rise)     register mean
======  ============  =============  =============  =============
slow    ``core_clk``  1.885          2.735          2.289
slow    ``apb_clk``   0.399          0.481          0.431
typ     ``core_clk``  1.189          1.751          1.451
typ     ``apb_clk``   0.255          0.309          0.276
fast    ``core_clk``  0.809          1.195          0.985
fast    ``apb_clk``   0.176          0.212          0.190
======  ============  =============  =============  =============

The SRAM clock pins are on the same tree and arrive first (the min column);
the tree's targets and measured spreads are in the Deming-LPM
Specification, section 8.2, and in ``make report-clock``. The external delays
that the chip must meet are 3.2 ns on the key bus in both directions, 4.0 ns
on the result port, 3.6 ns on ``res_credit`` and 9.0 ns on APB in both
directions. In functional mode the scan ports are held static and are timed at
2.0 ns. In shift mode both clock pins run at 25 MHz and every port has 16 ns.

2. Resets
=========

Both resets are active low and may be asserted at any time. At power-up both
must be asserted, with both clocks running, for at least 32 ``apb_clk``
cycles. The minimum lengths of a reset alone are given in the Deming-LPM
Interface Specification, section 6.3 (8 ``apb_clk`` cycles for ``core_rst_n``
and 32 for ``apb_rst_n``). The two may be released in either order.

``core_rst_n`` must also reset the parser's key source and the header editor's
result buffer and credit logic, because the slice discards queued keys and
results in flight and restarts its credit count at zero. The header editor
returns its credits no earlier than the fourth ``core_clk`` edge after
``core_rst_n`` rises. A core reset leaves the tables and ``LABEL_BASE`` as
they were and clears the counters and ``STATUS``, so traffic can resume as
soon as ``key_ready`` rises, with no register written again. After power-up
``LABEL_BASE`` is undefined, like the tables, and software writes it with
the tables before it sends labeled keys. An APB access that completes with
``apb_pslverr`` because of a core reset may have been applied, a table write
whole, and is repeated.

3. Parser key bus
=================

The parser drives ``key_valid`` and ``key_data`` (112 bits, Deming-LPM
Interface Specification, section 2.1) and receives ``key_ready``. A key is
taken at a ``core_clk`` edge where ``key_valid`` and ``key_ready`` are both
high. ``key_ready`` comes from a register and does not depend on
``key_valid``, which may be held high while it waits. The parser must drive
the ``popped`` bit low, because a key from the parser with ``popped`` high and
``labeled`` low is treated as the second pass of a pop-and-route packet.
``key_ready`` is low while the slice is in core reset, and a key accepted in
the two edges before that reset takes effect is discarded with the queue.

4. Header editor and credits
============================

Results arrive as one ``res_valid`` cycle each, with ``res_data``, and cannot
be held back except by credits. The header editor returns one credit in each
cycle where it drives ``res_credit`` high. After each core reset it returns
its buffer depth, at most 32, starting no earlier than the fourth ``core_clk``
edge after ``core_rst_n`` rises. It must never return more credits than
entries it has freed, since a credit that arrives while the slice already
holds 32 is dropped and sets ``STATUS.credit_over``.

For one result per cycle, the buffer depth must cover the credit loop of 21
cycles derived in the Deming-LPM Specification, section 5.3. A header editor
that returns each credit from a register loaded at the edge where it takes the
result needs at least 21 entries, and one more for each further cycle that it
holds an entry before it returns the credit.

5. Power
========

The slice's supply pins are its TopMetal1 stripes, which carry both rails
(VDD and VSS) across the block. The macros' array supply is tied to VDD inside
the block. The chip's TopMetal2 straps must cross these stripes and feed them
at each crossing. TopMetal2 over the block belongs to the chip, and the block
routes nothing on it.

The slice's grid is listed below, from the power grid script and the
feed points that the IR check reads.

=========================  ==================================================
Layer                      Use
=========================  ==================================================
TopMetal1                  vertical stripes 2.2 um wide, a VDD and a VSS
                           stripe 10 um apart in each pair, pairs every
                           75.6 um across the whole block; the supply pins
Metal5                     horizontal stripes 2.0 um wide every 20 um over
                           each SRAM, joining its Metal4 supply pins
                           (``VDD!``, ``VDDARRAY!`` on VDD, ``VSS!``) to
                           TopMetal1
Metal1                     cell rails, joined to TopMetal1 by via stacks
=========================  ==================================================

The static IR drop is computed with ideal feed points where the chip's
TopMetal2 straps cross the TopMetal1 stripes, one every 150 um along each
stripe (``signoff/deming_lpm_power.toml``, generated by ``make
power-sources``). The chip's straps must feed every stripe at that pitch or
closer. On the final layout of stepping A0 (run-22) the drop is 0.08%
(0.97 mV of 1.20 V) on the worst rail for the workload's 23.9 mW, against
the slice's limit of 3% on each rail. Since the drops of the levels add,
the chip's own drop down to the feed points must stay within its share of
the supply budget, which is the chip budget less this 0.08%.

6. Pins and placement
=====================

The keys and ``core_clk`` and ``core_rst_n`` enter on the west edge, the
result and credit ports leave on the east edge, APB, ``apb_clk`` and
``apb_rst_n`` stand in the middle of the north edge, and the scan and test
ports are on the south edge. The positions are listed in the Deming-LPM
Specification, section 7.6. The slice should be placed with its west edge
toward the parser and its east edge toward the header editor. Signals inside
the block use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1, so the
chip routes over the block only on TopMetal2.

7. Scan
=======

7.1 Chains and controls
-----------------------

The slice has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
and every flop is on one of them. Seven are clocked by ``core_clk`` and one
by ``apb_clk``. Their lengths on the final layouts of run-36 are listed
below (``make scan-shift``, which traces each chain and shifts a pattern
through it).

=====  ============  ==========  ==========
Chain  Clock         A0 and A1   Compact
=====  ============  ==========  ==========
0      ``core_clk``  615         614
1      ``core_clk``  616         613
2      ``core_clk``  615         614
3      ``core_clk``  615         613
4      ``core_clk``  615         614
5      ``core_clk``  615         614
6      ``core_clk``  616         613
7      ``apb_clk``   156         156
=====  ============  ==========  ==========

The longest chain sets a load of 616 shift cycles, 24.6 us at 25 MHz. No
chain within the block mixes clocks, so the block has no lockup latches. A
chip that joins chains of different clocks must add its own lockup latches
at the joins.

The test controls in each phase are listed below.

==========  ===========  =============  ==========================  ==========================
Phase       ``scan_en``  ``test_mode``  Resets                      Clocks
==========  ===========  =============  ==========================  ==========================
functional  0            0              as in section 2             125 MHz and 50 MHz
shift       1            1              held high                   both pins at 25 MHz
capture     0            1              high, or driven by the      one pulse, or two of one
                                        pattern (section 7.4)       clock at speed (7.3)
==========  ===========  =============  ==========================  ==========================

``scan_en`` is also the test enable of every clock gate and forces every SRAM
enable low, so shifting never writes a table.

7.2 Macros in stuck-at ATPG
---------------------------

For stuck-at ATPG the nine macros are black boxes. The registers on each
side of them are listed below by chain, from ``make scan-report`` on
run-36's final layout of A0. Stepping A1 and the compact derivative have
the same capture and write enable registers, and their walk change adds
registers to the fan-in of the enables.

=====  ===============  =================  ===================
Chain  Capture          Fan-in of          Fan-in of
       ``A_DOUT``       ``A_MEN``,         ``A_ADDR``,
                        ``A_WEN``,         ``A_DIN``
                        ``A_REN``
=====  ===============  =================  ===================
0      128              0                  1
1      0                0                  5
2      0                0                  2
3      0                1                  0
4      32               11                 24
5      256              71                 128
6      128              46                 136
7      0                0                  0
all    544              129                296
=====  ===============  =================  ===================

Each macro output bit goes only to its read register (``read_word`` in the
wrapper), because nothing else may stand on that path. The 544 read
registers are in chains 0 (``u_label``, ``u_nexthop``), 4 (``u_level0``), 5
(``u_node1``, ``u_node2``, ``u_node5``, ``u_node6``) and 6 (``u_node3``,
``u_node4``). Without a macro model their captured value is unknown. A read
register loads only when its clock gate is open, that is when the pattern
has loaded the wrapper's ``read_done`` register with 1. ATPG must either
mask those bits in the unload or hold ``read_done`` at 0, which keeps the
read register at its loaded value.

The enables are forced low only while ``scan_en`` is high. In capture the
macro pins follow the loaded state, so a pattern that loads a macro's
``table_write`` register (``table_write[0]`` to ``table_write[8]``, in
chains 3 to 6) with 1 writes the word on the write bus (``wr_addr``,
``wr_data``) into that table at the capture edge, and a pattern that loads
a lookup or a command read reads the macro and changes its outputs. The
tables hold no defined contents after scan test. They are tested by the
memory test of section 8 and loaded by software after the last scan
pattern.

A fault whose every path ends at a macro input is not observable by ATPG
with black-box macros. ``make scan-report`` counts 1,684 such cells in A0
(1,689 in A1, 1,843 in the derivative): the write bus buffers at the top
level, the address select and enable gates in the nine wrappers, the child
address logic of walks 0 to 5 and the next-hop select of walk 6. The memory
test covers the command side of these, the write bus, the command leg of
each address select and the enables. The lookup addresses (a walk's child
address and the next-hop index into the next macro's address pins, with the
lookup leg of each address select) are covered by neither and need
functional lookup patterns after the memory test.

7.3 Capture clocks and at-speed timing
--------------------------------------

Chains 0 to 6 capture on the rising edge of ``core_clk`` and chain 7 on the
rising edge of ``apb_clk``. Registers behind clock gates (the key queue
entries, the stage data registers and the read registers) capture only
when their gate's enable, a function of the loaded state, is high, so ATPG
must model sg13g2_slgcp_1 as a clock gate whose test enable is ``scan_en``.
Stuck-at capture can run at the shift rate.

For at-speed capture (launch on capture, two pulses of one clock with
``scan_en`` low), the paths within ``core_clk`` are timed by the func
mode at 8.0 ns and those within ``apb_clk`` at 20.0 ns, at the slow and
fast corners with the same uncertainty and derates. The func mode holds
``test_mode`` at 0, while capture runs with it at 1. ``test_mode`` only
selects the source of the two reset synchronizers' outputs, and the
resets are held high in an at-speed pattern, so every register-to-register
path of such a capture is a path of the func mode. The following are not
timed at speed:

- Paths between ``core_clk`` and ``apb_clk``, which are bounded only by the
  8 ns maximum delay of the crossings. An at-speed pattern pulses one clock
  and masks the registers that capture from the other domain (the
  synchronizers' first stages and the command and read-back registers).
- ``scan_en``, which both modes hold constant. It must settle for at least
  one 40 ns shift cycle before the first capture pulse and after the last,
  so launch on shift is not supported.
- The reset pins' paths past the synchronizers, which are timed in shift
  mode only, with the bound of 8 ns.

7.4 Test mode and resets
------------------------

``test_mode`` stays high through shift and capture and feeds ``core_rst_n``
and ``apb_rst_n`` past their synchronizers. The core reset then acts
directly as the synchronous reset of the core registers, through their
functional inputs, so it has no effect while ``scan_en`` is high. The APB
reset acts directly as the asynchronous clear of 14 registers of chain 7
(the APB side's handshake state and its reset synchronizer), so it must be
held high while shifting. In capture a pattern may drive either reset as a
primary input: a low ``core_rst_n`` resets the core registers at the
capture edge, and a low ``apb_rst_n`` clears those 14 registers at once.
The synchronizer flops themselves are on chains 5 (core) and 7 (APB), and
while ``test_mode`` is high their outputs are not used.

7.5 Fault coverage
------------------

No ATPG tool is installed in the project's environment, so no patterns
have been generated and no fault coverage or pattern count is given. The
chains are checked by ``make scan-shift``, which shifts patterns through
every chain of the final netlist in simulation, and the figures of this
section come from ``make scan-report`` on the same netlists.

8. Memory test
==============

The macros' BIST pins are tied low (Deming-LPM Specification, section
3.4), so the nine tables are tested in production over APB. Every table
word can be written and read back through the update engine, and every
command read is captured by the macro's read register at a ``core_clk``
edge, so the test exercises each macro access at the core clock. The test
runs in functional mode (``scan_en`` and ``test_mode`` low) with
``core_clk`` at 125 MHz and ``apb_clk`` at 50 MHz, after scan test and
before software loads the tables (section 7.2). It applies unchanged to
stepping A1 and to the compact derivative, which have A0's update engine
and tables, and it passes on A1's RTL with A0's figures (run-35).

8.1 Algorithm
-------------

The test is March C- with both address orders, followed by one element for
each data background and a final read. Up is address 0 to the last word
and down the reverse. Background 0 sets every data bit to 0 and background
1 every data bit to 1. The elements are listed below, where N is the
table's size and D a data background.

=====  ==========  =============================  ============================
Step   Names       Elements                       Tables
=====  ==========  =============================  ============================
1      M0          up (w0)                        all nine, in table order 0
                                                  to 8
2      M1 to M5    up (r0, w1), up (r1, w0),      each table in turn, 0 to 8
                   down (r0, w1), down (r1, w0),
                   up (r0)
3      B1 to B6    up (wD, rD, w~D, r~D), word    each table in turn, for each
                   by word                        background below
4      F           up (r~D), D the table's last   all nine, in table order 0
                   background                     to 8
=====  ==========  =============================  ============================

Step 1 writes every table before any is read, so a write that leaks into
another table is seen at that table's first read, and step 4 reads every
table again after the last one has been tested. The data backgrounds are
listed below. A 64-bit table takes all six, the first-level table the
first five, cut to 32 bits.

==========  =========================
Background  Data bits
==========  =========================
B1          0x5555_5555_5555_5555
B2          0x3333_3333_3333_3333
B3          0x0F0F_0F0F_0F0F_0F0F
B4          0x00FF_00FF_00FF_00FF
B5          0x0000_FFFF_0000_FFFF
B6          0x0000_0000_FFFF_FFFF
==========  =========================

Bit *j* of background B\ *k* is 1 where bit *k*-1 of *j* is 0, so every pair
of bits of one word differs in at least one background. With the solid
backgrounds, each pair of cells of a word therefore holds 00, 01, 10 and 11
and is read back in each state. The parity bit (bit 63, or bit 31 of the
first-level table) is written by the slice from the data bits on every
write, and the value written to its position is ignored. Each background
sets an even number of data bits and its inverse an odd number, because a
word has an odd number of data bits (63 or 31). The parity cell thus holds
0 in background 0 and in every D, and 1 in background 1 and in every ~D,
so it is written both ways in every element and takes all four states with
every data bit. The test compares every bit of the word read, parity bit
included, with the word last written and the parity the slice computes.
``flip`` stays 0.

The run makes 17N writes and 18N reads of a 64-bit table and 15N writes
and 16N reads of the first-level table, 73,472 writes and 77,824 reads in
all.

8.2 Command sequence
--------------------

Each word is one table command (Deming-LPM Interface Specification,
sections 3.2 and 3.3), with ``apb_pslverr`` low on every transfer. The
sequences are listed below.

==========  ================================================================
Operation   APB transfers
==========  ================================================================
write       write ``TABLE_DATA_LO`` (0x004) with bits 31:0, write
            ``TABLE_DATA_HI`` (0x008) with bits 63:32, write ``TABLE_CMD``
            (0x00C) with ``table``, ``address`` and ``read`` 0, which
            completes once the word is written
read        write ``TABLE_CMD`` with ``table``, ``address`` and ``read`` 1,
            which completes once the word is in the data registers, then
            read ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``
==========  ================================================================

The first-level table (table 1) takes neither the write nor the read of
``TABLE_DATA_HI``. No keys are offered during the test, so each command's
bubble is issued in the first cycle after it is requested.

8.3 Test time
-------------

Only one command is outstanding, so the test time is the number of word
operations times the spacing of their commands. From the start of one
command to the start of the next the handshake (Deming-LPM Specification,
section 4.1) takes the steps below, with the synchronizers at two or three
edges.

==================================================  ======================
Step                                                Time
==================================================  ======================
setup phase of the ``TABLE_CMD`` write, which       1 ``apb_clk`` cycle
raises the request
request through the core's synchronizer             2 to 3 core cycles
command captured, bubble requested and issued       3 core cycles
bubble to the table's access edge (1 for table 0,   1 to 15 core cycles,
2t-1 for table t), then the acknowledgement         a read 2 to 3 more
acknowledgement through the APB synchronizer,       3 to 4 ``apb_clk``
``apb_pready`` raised, request dropped              cycles
acknowledgement dropped once the request is seen    2 to 3 core cycles
low and the bubble has left the pipeline, 18 core   after the later of the
cycles after its issue                              two
acknowledgement seen low on the APB side            2 to 3 ``apb_clk``
                                                    cycles
==================================================  ======================

With both synchronizers at 2.5 edges on average, a ``TABLE_CMD`` write
takes 1 + (2.5 + 3 + e + 1) x 0.4 + 3.5 ``apb_clk`` cycles for a table
with access edge e, from 7.5 cycles for tables 0 and 1 to 13 for the
next-hop table, and a read about one cycle more. The data transfers take
two cycles each, four for a 64-bit word and two for the first-level table.
A command can't start until the acknowledgement of the one before it has
fallen, about 1 + (2.5 + 3 + 18 + 1) x 0.4 + 2.5, or 13 cycles after that
command began, so the bubble's transit sets the spacing of the tables whose
commands end early. A word therefore takes about 12 to 13 cycles in tables
0 to 3 and rises with the access edge to about 18 in the next-hop table.
Over the 151,296 operations that gives about 15 cycles a word, or 45 ms.
The measured figures of run-35 are listed below, in ``apb_clk`` cycles a
word from the start of a word's first transfer to the end of its last.

=====  ============  =============
Table  Operations    Cycles a word
=====  ============  =============
0      17,920        13.83
1      7,936         12.00
2      17,920        13.89
3      17,920        13.89
4      17,920        14.89
5      17,920        14.97
6      17,920        15.97
7      17,920        16.97
8      17,920        17.94
=====  ============  =============

One slice takes 2,287,622 ``apb_clk`` cycles (5,719,055 core cycles), or
45.75 ms, from the release of its resets to the last read. Each slice has
its own APB port, so the chip's two slices can be tested side by side.

8.4 Coverage
------------

The test detects the faults listed below in each of the nine macros, with
the logic that carries a command to them and back.

- Stuck-at and transition faults of every cell, parity cells included,
  since every cell is written and read both ways in both address orders.
- Address decoder faults (no word, several words or a shared word for an
  address), by March C-'s two address orders.
- Coupling faults between cells of different words by March C-, and state
  coupling faults between the cells of one word by the backgrounds.
- Stuck-at and bridging faults of the write bus (``wr_addr``,
  ``wr_data``), the command leg of each address select, the macro enables
  and write enables, the read registers and the read-back path to
  ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``.
- A write enable that fires in another table, by steps 1 and 4.

It does not cover the following:

- Data retention. The test holds no pause, and a retention test needs a
  wait of the macro's retention time between a write and its read.
- The BIST pins and the macros' BIST multiplexers, which are tied off.
- Timing margin beyond the slow corner's sign-off. Each access runs at
  125 MHz, but at most one access in 30 core cycles, so back-to-back
  accesses to different addresses are not exercised.
- The lookup side of the macros: the lookup leg of each address select,
  the walk's child address and next-hop index, the lookup read enables
  and the parity checks of the register stages (command reads are not
  parity checked). These need functional lookup patterns with known
  tables, and scan covers the parity checks (section 7.2).

8.5 Simulation
--------------

``make memory-test`` runs the test on A0's RTL with the kit's behavioral
SRAM models, built by Verilator, and passes when every word reads back as
written. ``make memory-test-bad`` runs it three times with one fault each,
injected from the test's own harness into the behavioral model's array at
every falling ``core_clk`` edge. Each run must fail and report exactly the
words and bits listed below, which follow from the algorithm.

=========================  ==========================  ==================
Fault                      Word reported               Reads that fail
=========================  ==========================  ==================
table 4 (node level 3),    table 4, address 0x0a7,     nine
address 0x0A7, bit 37      bit 37
stuck at 0
table 1 (first level),     table 1, address 0x05a,     eight
address 0x5A, parity bit   bit 31
31 stuck at 1
table 8 (next hop),        table 8, addresses 0x041    two at each
addresses 0x041 and 0x1C1  and 0x1c1, bits 0 to 63     address
reach one word
=========================  ==========================  ==================

The report of the first run, for example, ends with the lines below.

.. code-block:: text

   MEMTEST FAULT table 4 (node level 3) address 0x0a7 bits 37
   MEMTEST FAIL: 9 miscompares in 1 word

The address fault is reported at both addresses, because the address
reached second differs between the two address orders. The test also
writes the inverse of the computed parity bit to its position, so a slice
that stored the written bit would fail in every 64-bit word. Both targets
run in CI and take about one minute together (run-35). ``make
memory-test-a1`` runs the fault-free test on A1's patched RTL, outside CI. The fault cases and
the lines of each run are in ``tests/cases/memory_faults``.

9. Steppings
============

Stepping A0 and stepping A1 have the same ports, pin positions, port timing
and register map. They differ at the ports and registers in the three points
listed below, and software tells them apart by the ``stepping`` field of
``ID``.

=====================  ===============================  =========================
Item                   A0                               A1
=====================  ===============================  =========================
``STATUS`` bit 16      reserved, reads 0                sticky label-table parity
                                                        error, write 1 clears
``child_base`` of 511  ordinary node address, the walk  walk ends at next hop
                       continues at node 511            ``leaf_base``
``ID``                 0x4C50_4D01, ``stepping`` 0      0x4C50_4D11, ``stepping`` 1
=====================  ===============================  =========================

Tables that use a ``child_base`` of 511 to end the walk are therefore only
correct on A1. The rule is defined in the Deming-LPM Interface Specification,
section 2.3, and the ``STATUS`` bit and ``ID`` in section 3.2. Both
steppings are delivered with their own GDS, netlist, parasitics, timing
views and sign-off results.

10. Sign-off state
==================

Every SRAM input on a logic net and every gate that an SRAM output drives
has an antenna diode beside it (Deming-LPM Specification, section 3.4), and
``make antenna-gds`` checks the antenna ratio of each final GDS with the
SRAMs' contents. Release 1.4 passed sign-off, but its A0 fails that check
on five nets of ``u_label`` (ratios up to 255.8 against 200, run-38), and
its A1 keeps those nets and was not checked, so its GDS is not fit for
tape-out. Run-39, ``make signoff`` from a clean
checkout of commit 40dbabd with no ``build/``, rebuilt all three layouts
with the diodes. A0 and the derivative passed there. A1 failed the antenna
rule on two nets that its change reroutes, and is not signed off (section
10.2). No release has been made since 1.4.

10.1 Closed
-----------

For A0 and the derivative every check of the ``signoff`` command passed on
run-39's final databases: function, coverage, mutants, equivalence, RTL
checks, crossings, gate-level simulation, structure, placement, macro
clearance with DRC and LVS clean, routing, antennas, slew, load and fanout,
the power grid and IR drop, the designed clock tree, setup and hold in both
modes at every corner, and die area. For A1 every check but the antenna
check passed on run-39's final database, the frozen check against A0
included.

The project's own checks passed on the same databases. On A0 and on the
derivative these are the floorplan check (each against its own outline and
utilization bound), spare area and reach, scan shift, the four-state reset
simulation, ``make report-clock`` and ``make antenna-gds``. On A1 they are
``a1-check`` (no untouched net rerouted), ``a1-equiv`` (its own proof
against the patched RTL), scan shift through all chains with the spare flop
in its place, the hand-off views, the XOR of every layer through Contact
with A0, which is empty while its bad case with one moved cell fails as it
must. The GDS check fails as it must on release 1.4's
A0 and on run-38's A0 with its diodes taken out (``make antenna-gds-bad``,
189 gates over the limit). The reset runs pass from ten random power-up
states with the RTL assertions on, for A0's RTL and for A1's, which the
derivative shares (``make random-start`` and ``make random-start-a1``, in
CI). The memory test of section 8 and the label range test pass on A0's RTL
and fail on their bad inputs, in CI.

The setup margin of A0 is +0.291 ns at the slow corner, on a walk hop into
``u_node6``'s address. A0's ECO stage buffers weak drivers on every path
within 0.3 ns of failing, which leaves room for the walk change of A1.

10.2 Open
---------

Stepping A1 breaks the antenna rule on two nets in run-39. Change 1 taps
bits 38 and 40 of node 3's word, and the reroute of each net leaves an A0
gate of ``u_walk3`` below row D on Metal3 joined to its driver only from
Metal4 up: ``u_walk3/_776_/C`` at a ratio of 341.14 and ``u_walk3/_781_/A``
at 233.21, against 200. ``antenna-gds`` finds the same gates at 341.7 and
233.6. The ECO's repair found no free spare diode within 100 um, and its
repeater and driver moves serve only gates of the change, whose 30 cells
are all taken. ``repair_antennas -jumper_only`` inserted no jumper on these
nets. A free spare diode up to 250 um away cleared both in run-40, but its
wire shorted to the fixed tie net of ``u_node5``'s ``A_BM[43]`` on Metal2,
which the router's own count does not report and sign-off's routing and
LVS checks found, so that rule was taken out again. Both misses stand in
``signoff/pending``.

For the compact derivative the global-route correlation target
is open: the worst path of each group at global route lies within 0.10 ns
of the routed database in five of nine groups in run-39 (six in run-36,
four in run-34), after the three attempts that row ``correlation`` of
``signoff/pending`` lists. The derivative's clock tree misses its
gated-spread target (Deming-LPM Specification, section 13.6).

11. Compact derivative
======================

The compact derivative ``deming_lpm_compact`` is stepping A1's function on a
die ten cell rows lower, as an all-layer layout of its own (Deming-LPM
Specification, section 13). It has A1's ports, port timing, register map and
``ID`` (0x4C50_4D11), so software and the chip's logic treat it as A1. The
boundary differs from A0's in the points listed below, taken from the placed
designs of run-27 (A0) and run-29 (the derivative).

=====================  ===================================  ===================================
Item                   A0 and A1                            Derivative
=====================  ===================================  ===================================
die                    1,761.12 x 1,364.58 um               1,761.12 x 1,326.78 um
west pins, y           241.5 to 596.0 um                    266.7 to 558.2 um
east pins, y           260.8 to 574.1 um                    240.7 to 558.2 um
north pins             y 1,364.2 um, x 887.5 to 966.2 um    y 1,326.4 um, x 877.0 to 966.2 um
south pins             x 10.1 to 1,673.8 um                 the same positions
TopMetal1 stripes      every 75.6 um across the die         the same x positions, 37.8 um
                                                            shorter
=====================  ===================================  ===================================

Each port keeps its edge, and the pin placer orders the pins along it by the
placed logic, so a port's position along its edge differs between the
layouts. The chip takes the positions from each layout's LEF. The IR-drop
feed points of the derivative are in
``signoff/deming_lpm_compact_power.toml``, at the same 150 um pitch. The
derivative's ``core_clk`` tree is later than A0's: on the views of run-36
(commit 1877114, ``build/compact/views/base/clock_insertion.txt``) its
register mean is 2.466 ns slow, 1.568 ns typical and 1.063 ns fast, and the
chip's tree must balance that insertion delay for this layout. Its
sign-off state is given in the README with the run that made it.

12. Known limitations
=====================

The limitations below hold for the layouts of run-39 and run-40 and are
kept in view. None of them fails a target of the specification unless it
says so.

- Change 2's reset inverter takes the core reset from the reset tree in
  channel 1, through three spare repeaters about 1.9 mm round rows B and
  C, because the tap cost (three times a tap's wire) prefers that branch to
  those near the hold gate. The middle repeater's spare stands 121.8 um
  from its point on the path, beyond the 100 um reach of a logic gate and
  within the 150 um that a repeater is allowed.
- Control mutant 105 survives in both steppings and is argued equivalent
  in the testbench's README. A1's bench holds twelve runs, the sign-off
  cap, and leaves out four A0 runs whose logic A1 shares unchanged. The
  sign-off runs start from zeros, and random starts are run outside
  sign-off, on A0's and A1's RTL.
- The sign-off RTL check rests 10 of 2,426 macro inputs on random
  simulation (64 runs of 20,000 cycles). Density rules are not checked,
  since fill is the chip's. The project's A1 proof leaves registers that it
  cannot match by name free (307 outputs of the patched synthesis, 89 of
  the layout), where the sign-off equivalence check is complete.
- The tree's own targets for port registers (150 ps from their mean) and
  gated spread (0.40 ns) are missed at the slow corner in run-39, with
  152 ps and 0.557 ns in A0 and a gated spread of 0.487 ns in the
  derivative, whose port registers are at 120 ps. The port registers stay
  within the sign-off limit of 300 ps.
- The GDS antenna check takes a marker's ratio from the PDK's deck, which
  names no net, so a failing gate is found by its position. The check reads
  the SRAMs' GDS as the PDK ships it.
- A1's antenna repair joins a spare diode only within 100 um of the failing
  gate, and its other remedies serve only gates of the change. The
  pin-edge groups of row D carry no diode, so an A0 gate there on a net
  that the change reroutes has no remedy (section 10.2).
- A1's changes use spares under other wires only as a last choice, because
  the router's own count does not report a short against A0's fixed wires
  (run-24). In run-36 no change took one.
- The tree rules of both layouts are set from single runs (run-29,
  run-30 and run-36). The tree builder can still leave a leaf with two
  far runs of registers under the span bound, or one buffer on 16
  registers, which the ECO stages split on the routed extraction. The
  derivative's stage repairs hold on its new leaf nets before they are
  extracted, with 50 ps more hold uncertainty on their registers, a margin
  set from one miss of 31 ps (run-36).
- The memory test of section 8 does not reach the lookup address paths,
  and stuck-at ATPG with black-box macros cannot observe them (section
  7.2). No ATPG tool is installed, so no fault coverage is given.
- The testbench drives APB from a process that waits on ``apb_clk`` edges
  and assigns the bus with nonblocking assignments at the rising edge.
  Under Verilator 5.046 such a value reaches a register clocked at that
  same edge, where the language rules give the old value, so the bench's
  APB timing follows Verilator's ordering (run-35). The bench passes under
  Verilator, the simulator of sign-off, and is not run under another.
- In the testbench's core_reset run, the loop that resets the core in
  mid-traffic finds the key source empty at each of its three resets, so
  no key is offered in the first cycle after those releases. The
  labeled-key test at the start of the same run resets the core six times
  with a key offered in every cycle, and checks the key taken at the first
  edge after each release.
- ``KEY_QUEUE_DEPTH`` is 16, the largest allowed. Nothing was added to
  reach the plan's size.

The block is flat, so no timing across levels is needed.
