.. ===========================================================================
.. interface.rst : ports, registers and protocols of the slice
.. ===========================================================================

==========================================
Deming-LPM Interface Specification
==========================================

Deming-LPM is one IPv4 longest-prefix and MPLS label lookup slice. It takes
112-bit keys from the parser, looks them up in nine parity-protected tables,
and returns one 96-bit result for every key to the header editor. Tables are
written and read over APB. This document gives everything that is seen at the
ports and registers. The pipeline, floorplan and clocking are in the
Deming-LPM Specification.

1. Ports
========

All ports are listed below. Every input goes straight to a register and every
output comes straight from one, except the clocks, resets and scan ports.

=================  =====  ======  =========  =====================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  =====================================
``core_clk``       in     1                  core clock, 125 MHz
``core_rst_n``     in     1       async      core reset, active low
``key_valid``      in     1       core_clk   key offered
``key_ready``      out    1       core_clk   key accepted when both are high
``key_data``       in     112     core_clk   key (section 2.1)
``res_valid``      out    1       core_clk   result present, one per cycle
``res_data``       out    96      core_clk   result (section 2.2)
``res_credit``     in     1       core_clk   one result credit returned per cycle high
``apb_clk``        in     1                  APB clock, 50 MHz, asynchronous to core_clk
``apb_rst_n``      in     1       async      APB reset, active low
``apb_psel``       in     1       apb_clk    APB select
``apb_penable``    in     1       apb_clk    APB enable
``apb_pwrite``     in     1       apb_clk    APB write
``apb_paddr``      in     12      apb_clk    APB byte address
``apb_pwdata``     in     32      apb_clk    APB write data
``apb_prdata``     out    32      apb_clk    APB read data
``apb_pready``     out    1       apb_clk    APB ready
``apb_pslverr``    out    1       apb_clk    APB error, valid with ``apb_pready``
``scan_en``        in     1                  scan shift enable, 0 in functional mode
``test_mode``      in     1                  test mode, 0 in functional mode
``scan_in``        in     8                  scan chain inputs
``scan_out``       out    8                  scan chain outputs
=================  =====  ======  =========  =====================================

In functional mode ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored.

2. Word formats
===============

2.1 Key
-------

The key carries the parser's packet tag, the IPv4 destination address and the
top MPLS label. Bits that the slice does not use are ignored.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
111:72     ``tag``      packet tag, returned unchanged in the result
71:40      ``dest``     IPv4 destination address
39:20      ``label``    top MPLS label
19:2       reserved     ignored
1          ``popped``   0 from the parser; set by the slice on a recirculated key
0          ``labeled``  1: look up ``label`` in the label table first
=========  ===========  ===================================================

A key with ``labeled`` at 0 is an IPv4 key and walks the trie. A key with
``labeled`` at 1 reads the label table. A key from the parser with ``popped``
at 1 and ``labeled`` at 0 is treated as the second pass of a pop-and-route
packet, so its result carries operation 3.

2.2 Result
----------

=========  =============  =================================================
Bits       Field          Meaning
=========  =============  =================================================
95:56      ``tag``        the key's tag
55:48      ``port``       egress port
47:46      ``count``      number of valid labels in ``label0``, ``label1``
45:26      ``label1``     second label (outer)
25:6       ``label0``     first label (innermost, next to the payload)
5:4        ``op``         0 route, 1 swap, 2 pop, 3 route after pop
3:0        ``status``     0 good; otherwise the pass failed (table below)
=========  =============  =================================================

The status codes are given below. When ``status`` is not zero, ``port``,
``count``, ``label0`` and ``label1`` are zero, and ``op`` still tells which
kind of pass failed.

======  ===================  =================================================
Code    Name                 Cause
======  ===================  =================================================
0       good                 the lookup completed
1       label miss           label outside the label table, or action 0
2       label parity         the label word failed parity
3       level-0 parity       the first-level word failed parity
4       node parity          a node word read by the walk failed parity
5       next-hop parity      the next-hop word failed parity
======  ===================  =================================================

Where several words of one pass fail parity, the earliest table in the pass
gives the status. Every failing word that a pass reads is counted in its
table's error counter (section 3.4).

A failed labeled pass reports the action read from its label word as
``op``, or 0 when the label lies outside the table. The table below gives
which words a failed labeled pass reads, and so which counters it can move.

=====================================  =====================================
Labeled pass                           Outcome
=====================================  =====================================
label outside the table                status 1, label word not checked, no
                                       next-hop word read
action 0 with good parity              status 1, no next-hop word read
bad parity, action swap or pop         status 2, next-hop word at
                                       ``next_hop`` read and checked
bad parity, action 0 or pop and route  status 2, no next-hop word read, not
                                       recirculated
``labeled`` and ``popped`` both 1      a labeled pass
=====================================  =====================================

2.3 Table words
---------------

Every table word carries one even-parity bit in its top bit, so the
exclusive OR of all bits of a stored word is 0. The slice computes the parity
bit on every write. Reserved bits are stored and read back as written and do
not affect lookups.

The label table (512 words of 64 bits) is indexed by ``label - LABEL_BASE``.
The difference is taken without wrap-around, so a label below ``LABEL_BASE``
is outside the table, and so is a label at ``LABEL_BASE`` plus 512 or above.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
63         parity
62:31      reserved
30:22      ``next_hop``     next-hop index for swap and pop
21:2       ``out_label``    outgoing label for swap
1:0        ``action``       0 none (label miss), 1 swap, 2 pop, 3 pop and route
=========  ===============  ===============================================

The first-level table (256 words of 32 bits) is indexed by ``dest[31:24]``.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
31         parity
30:10      reserved
9          ``node``         1: continue at level-1 node ``pointer``
8:0        ``pointer``      node address, or next-hop index when ``node`` is 0
=========  ===============  ===============================================

Each of the six node arrays (512 words of 64 bits) serves one 4-bit stride.
Level *k* (1 to 6) uses ``dest[27-4k:24-4k]`` as the slot *s*.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
63         parity
62:50      reserved
49:41      ``leaf_base``    next-hop index of the node's default
40:32      ``child_base``   node address of the first child
31:16      ``leaf_map``     one bit a slot: the slot ends at a leaf
15:0       ``child_map``    one bit a slot: the slot continues at a child
=========  ===============  ===============================================

A node word is decoded as follows, with sums taken modulo 512.

1. If ``child_map[s]`` is 1 and *k* is less than 6, the walk continues at
   level *k+1*, node ``child_base`` plus the number of ones in
   ``child_map[s-1:0]``.
2. Otherwise, if ``leaf_map[s]`` is 1, the walk ends at next hop
   ``leaf_base + 1`` plus the number of ones in ``leaf_map[s-1:0]``.
3. Otherwise the walk ends at next hop ``leaf_base``, the node's default.

At level 6 the child map is ignored. In stepping A1, a node whose
``child_base`` is 511 (all ones) ends the walk at next hop ``leaf_base``,
whatever its maps hold. In stepping A0 the value 511 is an ordinary address.

The next-hop table (512 words of 64 bits) is indexed by the walk's or the
label word's next-hop index.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
63         parity
62:50      reserved
49:30      ``push1``        second label to push
29:10      ``push0``        first label to push
9:8        ``push_count``   labels to push: 0, 1 or 2 (3 reads as 2)
7:0        ``port``         egress port
=========  ===============  ===============================================

2.4 Result by operation
-----------------------

The result fields follow from the operation as listed below, where *N* is the
next-hop word and *L* the label word.

=================  ===  ====================================================
Pass               op   Result fields
=================  ===  ====================================================
IPv4 key           0    ``port``, ``label0``, ``label1``, ``count`` from *N*
swap               1    ``label0`` = *L*.out_label, ``label1`` = *N*.push0,
                        ``count`` = 1 plus 1 if *N*.push_count is not 0,
                        ``port`` from *N*
pop                2    ``port``, labels and ``count`` from *N*
pop and route      --   no result; the key returns to the queue
route after pop    3    as an IPv4 key
=================  ===  ====================================================

Fields of *N* beyond ``count`` are zero in the result (a count of 1 gives
``label1`` zero, a count of 0 gives both labels zero).

3. Registers
============

3.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses. The identification
and table staging registers (0x000 to 0x00C) are held on the APB side, and
their accesses complete with no wait state, except a valid write of
``TABLE_CMD``, which starts a table command. That write and every access to
a core register are commands to the core side and complete when the core
acknowledges them, so ``apb_pready`` stays low meanwhile. Only one command
is outstanding, because APB has one transfer at a time. An access to an
address not listed below completes with ``apb_pslverr`` and has no effect.
Read data of a failed access is zero.

3.2 Register map
----------------

=======  ==================  ====  ==========================================
Offset   Name                Side  Access
=======  ==================  ====  ==========================================
0x000    ``ID``              APB   RO, 0x4C50_4D01 in A0, 0x4C50_4D11 in A1
                                   and in the compact derivative
0x004    ``TABLE_DATA_LO``   APB   RW, table word bits 31:0
0x008    ``TABLE_DATA_HI``   APB   RW, table word bits 63:32
0x00C    ``TABLE_CMD``       APB   RW, a write starts a table command
0x100    ``LABEL_BASE``      core  RW, bits 19:0
0x104    ``STATUS``          core  RO live state, W1C sticky bits
0x108    ``KEY_COUNT``       core  RO, keys accepted, wraps; a write clears it
0x10C    ``RESULT_COUNT``    core  RO, results sent, wraps; a write clears it
0x110    ``RECIRC_COUNT``    core  RO, keys recirculated, wraps; a write clears it
0x114    ``BUBBLE_COUNT``    core  RO, update bubbles issued, wraps; a write clears it
0x120    ``PARITY_COUNT0``   core  RO, label table errors, saturates at 0xFFFF
...      ...                       one a table in the order of section 3.3
0x140    ``PARITY_COUNT8``   core  RO, next-hop table errors; a write clears one
=======  ==================  ====  ==========================================

The ``ID`` register holds the fields below. Software tells the steppings
apart by ``stepping``, since A1 adds ``STATUS`` bit 16 and ends a walk at a
``child_base`` of 511 (section 2.3). The compact derivative
``deming_lpm_compact`` has A1's function on a smaller outline, so it reads
A1's ``ID`` and everything in this specification that holds for A1 holds for
it. A write to ``ID`` completes without error and is ignored.

=======  ==============  ==================================================
Bits     Field           Value
=======  ==============  ==================================================
3:0      ``version``     1
7:4      ``stepping``    0 in stepping A0, 1 in stepping A1
31:8     ``block``       0x4C504D
=======  ==============  ==================================================

The ``TABLE_CMD`` register holds the fields below. Its read returns bits 17:0
of the last write that started a table command, and bits 31:18 read 0. A
write that completes with ``apb_pslverr`` without starting a command leaves
it unchanged. It has no reset.

=======  ==============  ==================================================
Bits     Field           Meaning
=======  ==============  ==================================================
3:0      ``table``       table number (section 3.3)
15:4     ``address``     word address in the table
16       ``read``        1 read the word, 0 write it
17       ``flip``        write the parity bit inverted (error injection)
=======  ==============  ==================================================

A write to ``TABLE_CMD`` with a table number above 8 or an address at or
beyond the table's size completes with ``apb_pslverr`` and has no effect. A
table write stores ``TABLE_DATA_HI`` and ``TABLE_DATA_LO`` (bits 31:0 only for
the first-level table), with the parity bit computed by the slice, inverted
when ``flip`` is 1. The written parity bit is ignored. A table read loads the
stored word, parity bit included, into ``TABLE_DATA_HI`` and
``TABLE_DATA_LO`` before it completes (bits 63:32 read 0 for the first-level
table). ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` have no reset. After a table
read that ends with ``apb_pslverr``, or is cut off by an APB reset, they hold
their old values or the word read.

The ``STATUS`` register holds the bits below.

=======  ==================  ==================================================
Bits     Field               Meaning
=======  ==================  ==================================================
5:0      ``credits``         result credits held, 0 to 32
10:6     ``queue_used``      keys in the queue
11       reserved            reads 0
12       ``parity_seen``     sticky: a pass saw a parity error; write 1 clears
13       ``miss_seen``       sticky: a pass ended with label miss; write 1 clears
14       ``credit_over``     sticky: a credit arrived with 32 held; write 1 clears
15       reserved            reads 0
16       ``label_parity``    A1 only, sticky: a label word failed parity;
                             write 1 clears. Reads 0 in A0
31:17    reserved            reads 0
=======  ==================  ==================================================

A credit that arrives with 32 credits held is dropped and sets
``credit_over``, unless a key takes a credit at that edge. Then both take
effect and the count stays 32. An event in the cycle of a write that clears
its sticky bit sets the bit again. A counter written in the cycle of an event
reads 0 after it. Counters and ``STATUS`` are cleared by a core reset.

``LABEL_BASE`` has no reset, so neither a core reset nor an APB reset
changes it. After power-up it is undefined until software writes it.

3.3 Table numbers
-----------------

=======  ======================  =======  =====
Number   Table                   Words    Bits
=======  ======================  =======  =====
0        label                   512      64
1        first level             256      32
2 to 7   node levels 1 to 6      512      64
8        next hop                512      64
=======  ======================  =======  =====

3.4 Parity error counters
-------------------------

``PARITY_COUNT``\ *t* (offset 0x120 + 4\ *t*) counts words of table *t* that
failed parity when read by a lookup pass, in bits 15:0, saturating at 0xFFFF.
A labeled pass checks only its label and next-hop words, and an IPv4 pass
only its first-level, node and next-hop words. Table reads by command are not
checked or counted. A write of any value clears the counter.

4. Key and result ports
=======================

4.1 Key port
------------

A key is accepted at a rising ``core_clk`` edge where ``key_valid`` and
``key_ready`` are both high. ``key_ready`` is low from the third or fourth
``core_clk`` edge after ``core_rst_n`` falls until the third or fourth edge
after it rises (section 6.1). ``key_valid`` may rise and fall without
waiting for ``key_ready``. ``key_ready`` is high after a ``core_clk`` edge
exactly when the keys held and the entries reserved for labeled passes in
flight, both counted after that edge, are fewer than ``KEY_QUEUE_DEPTH``. A
reserved entry is held because its pass may return as a recirculated key.

4.2 Result port and credits
---------------------------

``res_valid`` is high for one cycle for each result, with ``res_data``. A key
is issued only when a credit is held. The credit count is zero after a core
reset. The header editor returns one credit in each cycle where
``res_credit`` is high. It returns its buffer depth, at most 32, starting no
earlier than the fourth ``core_clk`` edge after ``core_rst_n`` rises, and
``core_rst_n`` also resets its buffer. Full rate needs a buffer depth of at
least 21 when the header editor returns each credit in the cycle after the
result. The loop is the result at edge 17, the credit driven after edge 18,
the port register at edge 19, the count at edge 20 and the next issue at
edge 21. Credits that arrive
during core reset are ignored.

4.3 Order and latency
---------------------

Results leave in issue order. An uncontended pass of a key accepted at edge
*n* gives ``res_valid`` at edge *n* + 18. A pop-and-route key returns to the
queue's tail at the third edge after its issue and needs a second pass, which
follows whatever was already queued. Two keys of one flow keep their order
unless the first one is recirculated.

The slice completes one pass in each cycle while keys and credits are present,
less one cycle for each update bubble.

5. Table commands and lookups
=============================

A table command takes one pipeline slot, the update bubble. The bubble is
issued in the first cycle that has no key to issue (queue empty or no credit),
or after the command has waited 32 cycles. The word is written, or read, when
the bubble reaches that table.

Outcomes where requests meet are listed below.

=====================================  ====================================
Case                                   Outcome
=====================================  ====================================
table write and a lookup of the word   a pass issued before the bubble sees
                                       the old word, a pass issued after it
                                       sees the new one, in every table
table read and a lookup                the read is returned unchanged; the
                                       lookup is not disturbed
write of a child word, then a parent   a lookup sees the child only after
                                       the parent's write is issued
recirculated key and parser key at     both are written, the recirculated
one edge                               key first (nearer the head)
credit arriving as a key is issued     both take effect; the count is
                                       unchanged
credit arriving during core reset      ignored
command while core is in reset         completes with ``apb_pslverr``, no
                                       effect
core reset during a command            completes with ``apb_pslverr``; a
                                       table write is either whole or absent
``LABEL_BASE`` write and a labeled     a pass issued before the write is
lookup                                 applied uses the old base, a pass
                                       issued after it the new one; the
                                       write completes after it is applied
APB reset during a command             the core finishes the command; its
                                       acknowledgement is discarded
=====================================  ====================================

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` asserts at any time and is synchronized by two flops in both
its assertion and its release, so every core register is reset at a clock
edge and no macro pin or clock-gate enable moves between edges. The reset
takes effect at the third ``core_clk`` edge after ``core_rst_n`` falls, or the
fourth where the first synchronizer stage resolves late, and ends at the
third or fourth edge after it rises. While it is in effect the queue,
pipeline, credits, counters and ``STATUS`` are cleared, ``key_ready`` and
``res_valid`` are low, and credits are ignored. A key accepted in the two
edges before the reset takes effect is discarded with the rest of the queue,
as the parser and header editor share the reset. Table contents and
``LABEL_BASE`` are kept.

A command waiting on the APB side completes with ``apb_pslverr``, and an
access that needs the core while the APB side sees the core in reset
waits up to four ``apb_clk`` cycles and then completes with ``apb_pslverr``,
without a request. The four cycles count only once the acknowledgement of
the previous command is seen low. The wait lets an access whose setup phase
begins at the first ``apb_clk`` rising edge after ``core_rst_n`` rises
succeed, although the synchronizers still show the reset. The core side
accepts a new command only after it has seen the request low.

After a command whose request was raised ends with ``apb_pslverr`` because of
a core reset, the APB side waits 32 ``apb_clk`` cycles, the length of the
longest command, and then until it has seen the acknowledgement low, before
it starts another command. A refusal without a request is not followed by the
wait. An access to a core register or a valid ``TABLE_CMD`` write that
arrives meanwhile waits with ``apb_pready`` low, and the APB-side registers
(section 3.1) answer at once. The wait covers a core that left reset and
took the command just before the APB side saw the reset, so that its late
acknowledgement can never complete the next command. An acknowledgement and
a core reset seen at the same ``apb_clk`` edge complete the command without
error, because the acknowledgement shows that the command was applied.

6.2 APB reset
-------------

``apb_rst_n`` asserts asynchronously and releases through a two-flop
synchronizer. It clears the APB side's handshake state and ``apb_pready``. A
command already taken by the core finishes there, and its acknowledgement is
discarded. After the reset ends the APB side waits until it has seen the
acknowledgement low before it starts another command. An access to a core
register or a valid ``TABLE_CMD`` write that arrives meanwhile waits with
``apb_pready`` low, and the APB-side registers answer at once.

6.3 Minimum lengths
-------------------

The minimum lengths below are derived in the Deming-LPM Specification,
section 6.3. Both resets must be asserted at power-up with both clocks
running.

=================  =====================  ======================================
Reset              Minimum                Set by
=================  =====================  ======================================
``core_rst_n``     8 ``apb_clk`` cycles   APB side sees the core in reset (3
                                          cycles) and the core's two-flop
                                          synchronizers (3 core cycles)
``apb_rst_n``      32 ``apb_clk`` cycles  the longest command: request
                                          synchronizer, 33 edges to a forced
                                          bubble's issue, 18 to a next-hop
                                          read's acknowledgement, which then
                                          returns low
=================  =====================  ======================================

The first access after a reset may come in the first cycle after its release.
``key_ready`` tells when the key port is open. An APB access in the first
cycle after ``apb_rst_n`` rises is held with ``apb_pready`` low until the APB
side is ready.
