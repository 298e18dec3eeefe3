.. ===========================================================================
.. specification.rst : pipeline, floorplan and clocking of the slice
.. ===========================================================================

==========================
Deming-LPM Specification
==========================

1. Overview
===========

Deming-LPM is the lookup slice of an access-aggregation network processor. It
resolves the top MPLS label of a key in a label table, or walks the IPv4
destination address through a leaf-pushed multibit trie, and returns the egress
port and the labels to push to the header editor. A pop-and-route label sends
the key back through the pipeline for an IPv4 pass. Table writes and reads arrive over
APB on their own clock and are slotted into the pipeline between lookups.

The chip has two slices, one per traffic direction. Each carries 40 Gb/s of
minimum-size Ethernet frames (84 bytes on the wire with preamble and gap), which
is 59.5 Mpps. When every packet is pop-and-route, each needs two passes, so the
slice must complete 119 M passes/s. It completes one pass per cycle at 125 MHz,
which is 125 M passes/s and leaves 4.8% of the slots spare at that worst load.

The block is hardened flat as one level, ``deming_lpm``, in IHP SG13G2. Stepping
A0 is the design as frozen at RTL freeze. Stepping A1 is a metal-only respin of the A0 routed
database (section 10). Ports, word formats, registers and the outcome of
colliding requests are given in the Deming-LPM Interface Specification. The main
figures are listed below. Figures that come from the plan rather than a run are
marked as planned.

=========================  ================================================
Item                       Value
=========================  ================================================
Process                    IHP SG13G2, slow corner 1.08 V, 125 C
Core clock                 125 MHz (``core_clk``)
APB clock                  50 MHz (``apb_clk``), asynchronous
Passes                     one per cycle, 125 M/s
Latency                    18 cycles from key acceptance to result
Memories                   nine single-port SRAM macros, 1.250 mm2
Cells                      about 31,000, 0.56 mm2 (planned)
Core outline               1,713 x 1,318 um (planned, fixed at RTL freeze)
Utilization                56% including spares
=========================  ================================================

2. Pipeline
===========

2.1 Stages
----------

Every pass occupies one slot of a pipeline that never stalls. The issue stage
admits a key only when a result credit is free for it, and, for a labeled key,
when the key queue can reserve an entry to take it back. The stages are listed
below, with each edge counted in ``core_clk`` cycles from the edge that loads
the issue register.

=======  ===========  =========================================================
Edge     Stage        Work
=======  ===========  =========================================================
-1       queue        key accepted into the queue, and a recirculated key
                      written at the same edge through the second write port
0        issue        queue head, update bubble or nothing loaded into the
                      issue register
1        read 0       ``u_level0`` (IPv4 pass) samples ``dest[31:24]`` or
                      ``u_label`` (labeled pass) samples ``label - LABEL_BASE``
                      (subtract and range check in the cycle before)
2        register 0   word captured in a read register beside the macro
3        walk 0       level-0 decode drives the level-1 node address or ends
                      the walk, label decode picks swap, pop or pop-and-route,
                      parity of the word read is checked, and a pop-and-route
                      key is written back to the queue
4 to 14  register k   node word of level *k* captured at edge 2k+2 (k = 1 to 6)
5 to 13  walk k       slot select, bitmap count and base add of level *k* drive
                      the address of level *k+1* at edge 2k+3 (k = 1 to 5)
15       next hop     walk 6 ends the walk and the pass's next-hop index drives
                      ``u_nexthop``
16       register 7   next-hop word captured
17       result       result register loaded, ``res_valid`` high for one cycle
=======  ===========  =========================================================

A key accepted at edge -1 with an empty queue and a credit held gives its
result after edge 17, which is 18 cycles against the specification's limit of
20 cycles per pass. If the key bus later needs its own input register, the
latency becomes 19 cycles, still inside the limit. Each trie level takes two
cycles, one for the SRAM access and one for the walk logic.

2.2 Slots, bubbles and recirculation
------------------------------------

A slot holds a key pass, an update bubble or nothing. An update bubble carries
one table command down the pipeline and reads or writes only its own table at
that table's access edge (section 3.1). It takes no credit and gives no result.
A pass whose walk has ended keeps its next-hop index as state and does not
enable the later node arrays.

A pop-and-route key is decided at edge 3. The key is written at the tail of
the queue at that edge, with ``labeled`` cleared and ``popped`` set, behind
whatever was already queued. Its slot continues empty, gives no result, and
returns its credit at edge 3. A labeled key whose label word fails parity, or
whose label misses, is not recirculated and ends with a result that carries the
status.

2.3 Reservation
---------------

Every labeled pass reserves one queue entry at issue and releases it at its
decision at edge 3, whether or not it recirculates. At most three labeled passes
lie between those edges, so at most three entries are reserved. A recirculated
key therefore always finds room and never waits.

2.4 What crosses the channels
-----------------------------

The start and the end of every pass lie in channel 1 and the middle of the
walk in channel 2 (section 7). Only the walk's state crosses between them,
once up the west lane after walk 1 and once down the east lane after walk 5.
That state is the next node address, the remaining stride bits, the walking
flag, the next-hop index once the walk has ended, the status and the bubble
flag (about 40 wires). The packet tag, the operation, the outgoing label and
the label flags stay in channel 1 in their own stage registers from edge 0 to
edge 16.

Valid and bubble bits are never clock gated. Stage data registers of empty
slots are gated, and because the valid bit beside them is always current, a
gated register cannot hand an earlier slot's data to a later slot.

3. Memories
===========

3.1 Macros
----------

All nine memories are IHP single-port macros behind the wrappers
``lpm_sram_512x64`` and ``lpm_sram_256x32``. The macro
RM_IHPSG13_1P_512x64_c2_bm_bist measures 784.48 x 191.34 um and
RM_IHPSG13_1P_256x32_c2_bm_bist measures 416.64 x 118.78 um, 1.250 mm2 for all
nine. The instances are listed below with their table number (Deming-LPM
Interface Specification, section 3.3) and the edge at which they sample their
address.

=============  ========  =====  ============================  ====  ==============
Instance       Size      Table  Contents                      Edge  Place
=============  ========  =====  ============================  ====  ==============
``u_label``    512 x 64  0      label actions                 1     row A west
``u_level0``   256 x 32  1      first level, ``dest[31:24]``  1     channel 1 west
``u_node1``    512 x 64  2      node array, level 1           3     row B west
``u_node2``    512 x 64  3      node array, level 2           5     row C west
``u_node3``    512 x 64  4      node array, level 3           7     row D west
``u_node4``    512 x 64  5      node array, level 4           9     row D east
``u_node5``    512 x 64  6      node array, level 5           11    row C east
``u_node6``    512 x 64  7      node array, level 6           13    row B east
``u_nexthop``  512 x 64  8      next hops                     15    row A east
=============  ========  =====  ============================  ====  ==============

The macro's clock-to-output is 6.42 ns at the slow corner, so each read
register is placed beside its macro's output pins with nothing else on that
path. Read registers are clock gated and load only in the cycle after their
macro was read.

3.2 Word formats and parity
---------------------------

The word formats are given in the Deming-LPM Interface Specification, section
2.3. Every word carries one even-parity bit in its top bit. The update engine
computes it on write and inverts it when the command asks for error injection.
Parity is checked from the read register in the cycle after capture and is
never on an address path. A failing word sets the pass's status (the earliest
table of the pass wins) and pulses that table's error counter, and the walk
continues on the word as read.

3.3 Walk decode
---------------

Each walk stage takes the four stride bits of its level as the slot *s* and
reads the slot's child bit and leaf bit out of the node word. Those two bits
are held on single named nets (``slot_child``, ``slot_leaf``) that feed every
use, because stepping A1 taps them (section 10). In parallel the stage counts
the ones of ``child_map`` and ``leaf_map`` below the slot and adds them to
``child_base`` or to ``leaf_base + 1``. The child bit selects the child
address, the leaf bit the leaf's next hop, and an empty slot the node's default
at ``leaf_base``. Level 6 ignores the child map. The rule itself, with its
modulo-512 sums, is defined in the Deming-LPM Interface Specification, section
2.3.

3.4 Macro pins
--------------

The macro pins are driven as listed below.

================  ===========================================================
Pin               Connection
================  ===========================================================
``A_CLK``         ``core_clk`` tree, no later than the macro's read register
``A_MEN``         registered, forced low while ``scan_en`` is high
``A_WEN``         registered per macro, high only in its write cycle, forced
                  low while ``scan_en`` is high
``A_REN``         registered per macro, forced low while ``scan_en`` is high
``A_ADDR``        pipeline address, or the write bus address when the
                  registered address select is set
``A_DIN``         write bus data (bits 31:0 for ``u_level0``)
``A_BM``          tied high for whole-word writes
``A_DLY``         tied high, as the macro requires
``A_BIST_EN``     tied low, BIST disabled
other BIST pins   tied low
``A_DOUT``        read register within 30 um
================  ===========================================================

The macro abstract holds none of the metal and gates inside the macro, so
the router's antenna check cannot see the ratio at a macro pin. Before
global route, every macro input on a logic net (``A_CLK``, ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN``, 660 pins) takes an
``sg13g2_antennanp`` in the free site nearest its pin, in the first rows
beyond the pin edge, and every gate that an ``A_DOUT`` drives (544 read
registers) takes one beside it. Tied pins take none. Each diode names its
pin, and the ECO stage and the A1 change move a diode onto its pin's net
wherever repair or the change has put a cell between them. The antenna
check of the GDS is given in section 11.3.

Every register that can reach a macro pin or a clock-gate enable is reset
synchronously from the core reset, or has no reset. An asynchronous reset can
then never move a macro pin between clock edges, so a write either completes
whole or does not happen. Forcing the enables low under ``scan_en`` keeps
shifting from writing a table.

4. Update engine
================

4.1 Command flow
----------------

The APB side holds the identification register and the staging registers of a
table word and its command. Every other access, table commands and core-side
registers alike, becomes a command to the core side, and only one command is
outstanding. The steps of a table command are listed below.

====  ======  ================================================================
Step  Domain  Action
====  ======  ================================================================
1     APB     command and data registers loaded, request raised (a level)
2     core    request seen through a two-flop synchronizer, command fields
              captured into the write bus registers, bubble requested
3     core    bubble loaded into the issue register (section 4.2)
4     core    bubble reaches the table's access edge, and the word is
              written, or read into the read register
5     core    acknowledgement raised after the write, or once the read word
              is captured two edges later
6     APB     acknowledgement seen through a two-flop synchronizer,
              ``apb_pready`` raised, request dropped
7     core    request seen low, acknowledgement dropped
8     APB     acknowledgement seen low, next command may start
====  ======  ================================================================

The core side drops the acknowledgement, and so takes the next command, only
once it has seen the request low and the bubble has passed every table, 18
cycles after its issue, so a changed table number can never meet an old
bubble. The command and data registers have no reset and are held while the
request is high, so they are sampled as stable levels. Register commands
(``LABEL_BASE``, ``STATUS`` and the counters) take no bubble and are
acknowledged once applied.
A table write completes on APB only after it has been applied.

4.2 Bubble rule
---------------

A table command asks the issue stage for one bubble. The bubble takes the first
issue cycle that has no key to send (queue empty or no credit), or is forced
once the command has waited 32 cycles, and the key at the head then waits one
cycle. Under saturated traffic every bubble is forced. Only one command is
outstanding, so forced bubbles are at least 33 cycles apart and take at most
3.0% of the slots. At all pop-and-route the slice needs 119 M of its 125 M
slots, which leaves 4.8% spare, so table writes cannot lower the packet rate.

4.3 Write bus
-------------

The write address and data go out on one broadcast bus (``wr_addr``,
``wr_data``) to all nine macros and are held from the command's capture until
its acknowledgement. Each macro's write enable, read enable and address select
are registers loaded one edge before that macro's access edge from the bubble
bit of the stage register, so each fires only in its own cycle. The bus is
therefore stable for at least one cycle on each side of every write enable. A
testbench assertion checks that ``wr_addr`` and ``wr_data`` equal their values
of the cycle before and the cycle after whenever any write enable is high. That
assertion is the written reason for any multicycle exception on the bus.

4.4 Ordering
------------

A bubble travels down the pipeline like a pass, and every table is accessed at
a fixed edge after issue. Writes and lookups are thus ordered by issue, and a
lookup sees exactly the writes issued before it, in every table. A subtree
written bottom-up stays invisible until the single write to its parent, and a
pass never mixes old and new words of one update. A table read returns the
word in the read register at that cycle and does not disturb lookups. The
outcomes are listed in the Deming-LPM Interface Specification, section 5.

5. Flow control
===============

5.1 Key queue
-------------

The key queue (``lpm_key_queue``) holds ``KEY_QUEUE_DEPTH`` keys of 112 bits.
The plan is 16 entries, and 8 to 16 are allowed. The depth is set at the first
synthesis to the value that brings the block nearest the planned cell area. The
queue has two write ports, one for the parser and one for recirculated keys,
and writes both at the tail at one edge with the recirculated key first. Its
entries are clock gated.

5.2 Key ready
-------------

``key_ready`` is a register. It is high after a ``core_clk`` edge exactly
when the keys held and the entries reserved by labeled passes in flight
(section 2.3), both counted after that edge, are fewer than
``KEY_QUEUE_DEPTH``. It is low during core reset. A parser key and a
recirculated key at the same edge are both written.

5.3 Credits
-----------

A key is issued only when a result credit is free for it. ``res_credit`` goes
to a port register, and each cycle that it is high adds one credit to a counter
that resets to zero and holds at most 32. A pop-and-route first pass returns
its credit at edge 3.

The receiver depth for full rate follows from the credit loop. A credit is
taken at the issue edge 0 and the result leaves after edge 17. A header editor
that returns the credit from a register loaded at the edge where it takes the
result raises ``res_credit`` after edge 18. The slice's port register takes it
at edge 19, the counter at edge 20, and the credit can be spent at the issue
edge 21. One pass issues in each cycle, so 21 credits are in flight and the
header editor needs at least 21 entries, plus one for each further cycle that
it holds a credit. Its maximum of 32 leaves 11 such cycles.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below. In shift mode the tester drives both clock pins
at 25 MHz.

============  ============  =======  ==========================================
Clock         Port          Period   Domain
============  ============  =======  ==========================================
``core_clk``  ``core_clk``  8.0 ns   pipeline, queue, SRAMs, core side of the
                                     update engine (GbE byte clock)
``apb_clk``   ``apb_clk``   20.0 ns  APB side, asynchronous to ``core_clk``
shift         both ports    40.0 ns  mode ``shift`` only
============  ============  =======  ==========================================

The two functional clocks have no phase relation. Their only crossings are the
command handshake and the core-in-reset flag, each through a two-flop
synchronizer (``lpm_sync``), with command fields and read data qualified by the
handshake levels.

6.2 Reset synchronizers
-----------------------

The resets are synchronized as listed below. In ``test_mode`` both
synchronizers are bypassed and the reset pins drive the resets directly.

==============  ============================  =================================
Reset           Synchronizer                  Use
==============  ============================  =================================
``core_rst_n``  two flops, assertion and      synchronous reset of every core
                release                       register that has a reset
``apb_rst_n``   two flops, release only       asynchronous reset of the APB
                                              registers
==============  ============================  =================================

The core reset is synchronized in both assertion and release, so no macro pin
or clock-gate enable moves between edges and a table write in progress either
completes or does not start. Registers that need no reset (queue entries, stage
data, read registers, the write bus) have none. ``LABEL_BASE`` has none either,
because the label table that it indexes keeps its contents through a core
reset. The APB command and data
registers have no reset either, so a reset of one side alone never changes what
the other side samples. What each reset does alone is given in the Deming-LPM
Interface Specification, section 6.

6.3 Minimum reset lengths
-------------------------

A core reset alone must last until the APB side has seen it, so that a command
waiting there ends with an error rather than waiting for an acknowledgement
from a core side that has been cleared. The core's synchronizer applies the
reset within three ``core_clk`` edges (24 ns), and the APB side's two-flop
synchronizer sees the core-in-reset flag within three ``apb_clk`` edges
(60 ns). That is 84 ns, about four ``apb_clk`` cycles, and the minimum is set at
8 ``apb_clk`` cycles (160 ns) for margin.

An APB reset alone must last until a command already taken by the core has
been acknowledged and the acknowledgement has fallen again. Otherwise a late
acknowledgement of the old command can complete a new one that is never
applied. The longest command is a next-hop table read forced after the full
bubble wait. Its steps are listed below.

=============================================  =======  ======
Step                                           Cycles   Time
=============================================  =======  ======
request through the core's synchronizer        3 core   24 ns
capture and command decode                     2 core   16 ns
bubble request to its issue, after the wait    33 core  264 ns
issue to the acknowledgement of a read         18 core  144 ns
acknowledgement through the APB synchronizer   3 APB    60 ns
request seen low by the core                   3 core   24 ns
acknowledgement register falls                 1 core   8 ns
total                                                   540 ns
=============================================  =======  ======

The total is 27 ``apb_clk`` cycles, and the minimum is rounded up to 32
``apb_clk`` cycles (640 ns). The low acknowledgement is seen on the APB side
by about 600 ns, also within the minimum. After its reset the APB side waits until it
has seen the acknowledgement low before it raises a new request.

When both resets are asserted together, each keeps its own minimum and they
may be released in either order. A core released first waits for the request
low, which the APB reset holds. An APB side released first sees the core in
reset and answers accesses with ``apb_pslverr``. At power-up both are asserted
with both clocks running for at least 32 ``apb_clk`` cycles. The minimum
lengths are also listed in the Deming-LPM Interface Specification, section 6.3.

6.4 Modes
---------

The block is timed in the two modes listed below.

=====  ===========  =============  ============================================
Mode   ``scan_en``  ``test_mode``  Clocks
=====  ===========  =============  ============================================
func   0            0              ``core_clk`` at 125 MHz, ``apb_clk`` at
                                   50 MHz
shift  1            1              both clock pins at 25 MHz
=====  ===========  =============  ============================================

6.5 Scan
--------

Full scan uses eight chains, seven on ``core_clk`` and one on ``apb_clk``. No
chain mixes clocks, so none needs a lockup latch. No chain ends on the first
stage of a synchronizer, to avoid a metastable capture reaching a scan output.
The spare scan flops of section 7.7 are on ``core_clk`` and stitched into the
chains. Chain lengths are set by scan insertion.

6.6 Clock gates
---------------

Clock gates are ``lpm_clock_gate``, a wrapper around the latch-based cell
sg13g2_slgcp_1, and their test enable is ``scan_en``. They gate the queue
entries, the stage data registers of empty slots and the read registers of
idle macros. Valid and bubble bits are never gated. Each gate enable comes from
synchronously reset logic, so it is stable at the clock edge.

7. Floorplan
============

7.1 Row stack
-------------

The SRAMs have all their pins on one long edge and block Metal1 to Metal4,
while Metal5 runs horizontally over them and carries the grid. A wire can
therefore cross a macro row only on Metal2 or Metal4 (both vertical) in a lane.
The rows are listed below from south to north, with their position in the
core of the frozen outline.

==========  ==================================================  ====  ==========  ==================
Row         Contents                                            Orn.  Pins face   Core y (um)
==========  ==================================================  ====  ==========  ==================
strip       one cell row of spare groups, above an empty row                      3.78 to 7.56
A           ``u_label`` west, ``u_nexthop`` east                MX    channel 1   10.17 to 201.51
channel 1   key queue, issue, ``u_level0`` at the west end      R0                204.12 to 597.24
            (R0), label stage, walks 0, 1 and 6, next hop,
            result, credits
B           ``u_node1`` west, ``u_node6`` east                  R0    channel 1   599.85 to 791.19
spacer      two cell rows of spare groups                                         793.80 to 801.36
C           ``u_node2`` west, ``u_node5`` east                  MX    channel 2   803.97 to 995.31
channel 2   walks 2 to 5, update engine, APB interface under                      997.92 to 1141.56
            the north pins
D           ``u_node3`` at the west core edge, ``u_node4`` at   R0    channel 2   1144.17 to 1335.51
            the east core edge
strip       one cell row of spare groups                                          1338.12 to 1341.90
==========  ==================================================  ====  ==========  ==================

The walk runs from ``u_level0`` to ``u_node1`` in channel 1, up the west lane
to ``u_node2``, east along channel 2 through ``u_node3``, ``u_node4`` and
``u_node5``, down the east lane to ``u_node6``, and across channel 1 to
``u_nexthop`` beside the east pins. Each lane hop is about 1.4 mm pin to pin.
``u_level0`` faces ``u_label`` and stands 40 um clear of row B's pin edge, so
that the read registers and pin access of ``u_node1`` fit above it.

7.2 Outline
-----------

Utilization is the standard-cell area, spares included and fill and decap
excluded, over the core area outside the macros. The outline was fixed at RTL
freeze (section 12) as a core of 1,740.96 x 1,341.90 um in a die of
1,761.12 x 1,364.58 um. The core holds 1.250 mm2 of macros and leaves
1.086 mm2 for cells, so 56% allows 0.608 mm2 of cells, tree, repair and spares
included. The core is 42.0 um wider than two macros and two 65 um lanes, and
the width goes to the lanes and the gap between the two macros of a row.

7.3 Macro clearance
-------------------

Cell rows must keep the kit's well and Metal1 spacing to the macros. The
widest well rule that can apply is NBL.d, 2.2 um of PWell between a buried
layer and an NWell of another net, and the Metal1 space is 0.18 um. Row cells
draw their NWell from 1.75 um above their VSS edge to 0.39 um past their VDD
edge and 0.24 um past their sides, and their Metal1 rails 0.22 um past both
edges. The SRAMs draw NWell 0.225 um past their pin edge and Metal1 up to
it. A row that turns its VDD edge to a macro would need 2.2 + 0.39 + 0.225 =
2.815 um, but one that turns its VSS edge needs only 2.2 + 0.225 - 1.75 =
0.675 um, with Metal1 at 0.40 um.

Rows alternate from the core's bottom between R0, with VSS below, and MX,
with VSS above. Every macro therefore takes an even number of rows starting
on an even row, so that the row below it is MX and the row above it R0, and
both turn their VSS edge to it. The gaps that result are listed below.

=====================  ==========  =====================================
Macro or edge          Rows taken  Gap to the neighbouring rows
=====================  ==========  =====================================
512x64 macro           52          2.61 um on each long edge
``u_level0``           32          1.09 um on each long edge
macro side             n/a         2.88 um (2.2 + 0.24 = 2.44 um, on
                                   the site grid)
two macros of a row    n/a         2.72 um (2.2 um, on the site grid)
=====================  ==========  =====================================

The rows are cut 0.675 um beyond each long edge and 2.88 um beyond each side
of every macro, so no row cell, filler or spare stands closer. The bottom
strip is the second row from the core's bottom, since the first row turns
its VDD edge upward. A Metal1 obstruction 0.5 um wide along each pin edge
keeps pin-access wires off the macro's own Metal1 there.

7.4 Channels
------------

The four macro slots, the two spacer rows, the strip rows and the empty row
take 4 x 52 + 5 = 213 of the 355 rows, which leaves 142 rows (536.76 um) for
the two channels. Channel 2 is sized from its own cell list at 65% local
density with its two 15 um pin keep-outs, rounded up to an even number of
rows, and channel 1 takes the rest. Channel 2 is sized at 60% rather than
65%, because it carries the pin edges of four macros on its own horizontal
tracks and overflowed at 36 rows (run-09). The result is listed below.

==========  ========================  ===========================  ======================
Channel     Height                    Grown cell area (x 1.2)      Local density planned
==========  ========================  ===========================  ======================
channel 1   104 rows, 393.12 um       0.410 mm2                    70.5%
channel 2   38 rows, 143.64 um        0.120 mm2                    60%
==========  ========================  ===========================  ======================

Channel 1 runs above the 65% of the plan, because the outline was fixed from
the routed cell area. The lanes beside channel 1 are placeable and take part
of its cells.

7.5 Lanes
---------

Rows A to C leave a lane of 84.48 um at the west core edge and 84.80 um at the
east core edge. At a pitch of 0.48 um a lane has 176 tracks on each of Metal2
and Metal4, 352 in all, and holding back 35% leaves 229. The write bus is
``wr_addr`` (9), ``wr_data`` (64) and ``wr_table`` (4). The core-side register
traffic is ``LABEL_BASE`` (20), the event and status inputs of the counters
and ``STATUS`` (about 26), the bubble request and grant (2) and the core reset
(1). The planned crossings and those measured by ``make check-floorplan`` on
the placed design of run-12 are listed below.

=============================================  ======  ======
Crossing                                       West    East
=============================================  ======  ======
walk state (walk 1 west, walk 5 east)          40      40
write bus to the five channel-1 macros         77
table read-back from channel 1                         64
core-side register traffic                             49
clock, reset and scan (allowance)              10      10
planned total                                  127     163
measured on the placed design (run-12)         131     153
usable tracks                                  229     229
=============================================  ======  ======

The measured count takes every net whose pins lie on both sides of the lane,
so it also holds the chains, the resets and the buffered halves of the write
bus. Both lanes stay within the usable tracks.

The lanes beside rows A to C are placement blockages, except for the two
spacer rows between rows B and C. These lane windows are placeable, so
that the clock repeaters and scan link buffers of the lane crossings, repair
buffers of the long crossings and spare groups that cover the lanes can stand
halfway along each crossing. Each net between the channels crosses once.
Before resizing, the flow takes the placement buffers out of every such net
and puts one buffer among its loads in the far channel, and resizing then
buffers each side on its own. Without this step the write bus was buffered in
trees that branched in both channels and crossed in both lanes, which
overflowed them.

7.6 Pins
--------

Pins stand on the edges listed below, beside the logic that they serve.

===================  ==========================================================
Edge                 Ports
===================  ==========================================================
west, channel 1      ``key_valid``, ``key_ready``, ``key_data``, ``core_clk``,
                     ``core_rst_n``
east, channel 1      ``res_valid``, ``res_data``, ``res_credit``
north, row D gap     ``apb_*``, ``apb_clk``, ``apb_rst_n``
south, at the lanes  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
===================  ==========================================================

The north gap between ``u_node3`` and ``u_node4`` is the core width less two
macros, 172.0 um. That gives the 83 APB, clock and reset pins there about 358
tracks on one layer. Pin edges of the macros keep 15 um free of cells for pin
access, so the read registers stand within 30 um of their pins. Unpinned
macro edges have no keep-out beyond their gap.

7.7 Spare groups
----------------

Spare groups hold scan flops on ``core_clk`` in their chains, gates for the
respin and antenna diodes. They make up at least 3% of the cell area, and one
lies within 100 um of every core point, macros and lanes included. The
distance to a group is that to the nearest of its cells. A full group holds a
scan flop, an and4, an and3, two nor2b, an antenna diode and its tie cells
(34.1 um wide), and a gate group the gates and a tie cell. The groups stand as
listed below.

=========================  ============  =====================================
Place                      Group         Spacing
=========================  ============  =====================================
bottom and top strips      gate          spread flush with the core edges,
                                         at most 30 um apart
spacer, two rows           gate          at most 30 um apart, the upper row
                                         staggered by half a pitch
lane windows               gate          the spacer rows run on into the
                                         lanes, 30 um apart
row next to each pin edge  gate          35 um apart, running on into the
                                         lane beside the macro
beside ``u_level0``        full          40 um apart on its unpinned edge
channels                   full          a grid of at most 140 um spread over
                                         the core, moved to the nearest free
                                         row
=========================  ============  =====================================

A point at mid-height in a large macro is 95.67 um from either long edge, and
the rows next to the macro are 2.61 um further, 98.28 um away. A gate group
is 14.4 um wide, so at a 30 um pitch such a point always has a strip or
spacer group within 100 um, and the pin-edge rows cover the half of each
macro on their side. On the floorplan of run-09 the farthest core point is
98.9 um from a group. The gaps between the groups in the strips, the spacer
and the pin-edge rows are placement blockages, so no repair or tree buffer is
legalized there. The blockages are removed once the last placement is done,
so that fill closes the gaps. Left empty, the gaps between the staggered
groups of the two spacer rows were NWell notches of 0.48 um in run-14.

The Deming-LPM Spare Cell Map, generated from the routed database, lists every
spare cell with its group and, for the flops, its chain and position, and it
gives the distance from each walk stage's logic to its nearest and4, and3 and
nor2b.

Spare flops stand only in the channels, in the grid groups and beside
``u_level0``. A flop in a strip, the spacer or a lane window would need its
clock, scan enable and chain along one row from a lane or the row D gap, and
in run-07 those nets crossed the macro rows.

8. Power and clock tree
=======================

8.1 Power grid
--------------

TopMetal1 stripes (vertical) carry both rails across the block and are its
supply pins. Metal1 rails join TopMetal1 through via stacks. Metal5 stripes
cross each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` on VDD, and
``VSS!``) and join TopMetal1. The chip's TopMetal2 straps cross the TopMetal1
stripes, and the static IR drop is judged with feed points at those crossings.
The limit is 3% on each rail. Signals use Metal1 to Metal5, and TopMetal2 is
left to the chip. Stripe widths, pitches and the feed pitch are set in the
power grid script and recorded with the grid's run.

The rail beside each SRAM pin edge keeps no via stacks along the macro,
because a stack 1 um in front of the pins blocks Metal2 to Metal5 there and
left shorts at ``u_level0`` in run-12. That rail is fed by the stacks beyond
the macro's ends, and the rail on the other side of its cell row keeps all of
its stacks.

8.2 Clock trees
---------------

The ``core_clk`` tree is laid out from the floorplan, and the tree builder
works only below its taps. A root buffer at the west pin drives repeated lines
of strong buffers, at most 350 um apart, to a hub in each third of channel 1
and, up the west lane, to a hub in each half of channel 2. A line that crosses
the macro rows has a repeater in a lane window, so that no clock net runs more
than about 200 um through a lane. Each of these five regions has one tap for
its ungated registers and one for its clock gates, each at the centre of the
sinks inside the region. A sink outside every region, in a lane window, the
spacer or beside a macro, joins the nearest tap of its kind. The ``apb_clk``
tree is small and stands in channel 2 under its north pin.

Every clock gate drives a strong buffer beside it. A gated net with registers
in both channels is split at that buffer, and its far part crosses in the
nearer lane window, with repeaters up to 450 um apart. The gates of such nets
are fed from taps of their own straight from the root, since their branches
are the deepest. Below the register taps and the gate buffers, the tree
builder forms leaf clusters of at most eight loads, as the Liberty fanout limit
requires, with buffers at most 150 um apart. Early branches are then delayed
at their root with delay cells until their mean arrival at the slow corner, on
global routes, is within 50 ps of the latest branch. Gates whose nets cross a
lane may stay up to 100 ps later than that, so that one deep branch does not
delay all the others.

Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from
its region's gate tap, so the macros sit on the register tree. That buffer is
delayed until the SRAM is clocked at the earlier of two bounds:

* the earliest clock arrival of the registers that drive its inputs, not
  counting the gated read registers of the level before, and
* the arrival at its first read register, less 0.30 ns.

The first bound keeps the hold delay at the SRAM pins to the pins' own
requirement (section 9). The read registers of the level before start the
walk hop, whose setup gains from a later SRAM clock, so they are left out of
it. The second bound gives the SRAM-to-read-register path its skew. The tree
step's log lists the chosen arrival and both bounds of each macro.

The tree is built to the targets listed below. Arrivals are the mean of the
early and late arrival at a pin, on global routes or extracted parasitics, and
a spread is the latest arrival of a group less its earliest.

===========================================  ==============  ==========
Quantity                                     Target          Corner
===========================================  ==============  ==========
clock pin slew, registers and SRAMs          150 ps          typical
port registers from their mean arrival       150 ps          every
mean ``core_clk`` insertion delay            2.5 ns          slow
spread of the ungated registers              0.35 ns         slow
spread of the gated registers                0.40 ns         slow
spread within one region                     0.40 ns         slow
SRAM clock                                   its bound       slow
===========================================  ==============  ==========

The slew target is the sign-off limit. The port registers are held to half of
the specification's limit of 300 ps, which leaves the rest to routing and
extraction. With 5% derates on both edges, an insertion delay of 2.5 ns costs
at most 0.25 ns on a path whose clock branches share nothing. ``make
report-clock`` gives the arrival and spread of each group, each SRAM's bound
and the worst clock pin slew at each corner that it runs. It fails if an SRAM
is clocked after its read register or if, at the typical corner, a clock pin
exceeds the slew limit.

The tree builder can give one leaf two far runs of registers under the span
bound of section 13.6. The ECO stage therefore splits every leaf with a
register clock pin over 0.15 ns at the slow corner on the routed extraction
into runs of at most 150 um along x, each run but the nearest on a leaf
buffer of its own (``flow/deming_lpm/eco_clock.tcl``), before the setup and
hold repairs. In run-36 it split three leaves of walks 1 and 3, and the
worst clock pin slew at the typical corner fell from 238 ps to 113 ps.

9. Timing budgets
=================

The main margins at the slow corner, with 5% derates and 240 ps setup
uncertainty, are listed below. They come from the kit's Liberty tables at
realistic slews. The walk hop runs from a node's read register through slot
select, bitmap count and base add to the next array's address pins, and it
repeats across seven macros.

=====================  ==============================================  ==================================
Path                   Budget                                          Consequence
=====================  ==============================================  ==================================
SRAM to read register  8.0 - 0.24 - 6.74 (access with derate) - 0.35   read register within 30 um of its
                       (scan flop setup) = 0.67 ns, about 0.65 ns      pin, skew toward the register
walk hop               8.0 - 0.24 + 0.55 (negative address setup)      logic about 4 ns, hop wire about
                       - 0.47 (clock to output) = 7.8 ns               1 ns, 1 ns kept for A1
hold at SRAM pins      address 0.89 to 1.02 ns, data 1.05 ns at        hold delay at the root of
                       slow, about 0.4 ns at fast                      register-launched nets, never on
                                                                       the walk path
key in and out         8.0 - 3.2 = 4.8 ns inside                       port registers at the west edge
credit in              8.0 - 3.6 = 4.4 ns inside                       port register at the east edge
result out             8.0 - 4.0 = 4.0 ns inside                       result register at the east edge
APB in and out         20.0 - 9.0 = 11 ns inside                       none
=====================  ==============================================  ==================================

Port budgets are counted from the mean clock arrival at the port registers.
The trial netlist must reach placed slow-corner timing within about 5% of the
period (400 ps), with scan flops, clock gates, derates and uncertainty in
place.

10. Stepping A1
===============

Stepping A1 changes the A0 routed database in metal only, with A0's spare
cells. Its three changes are listed below. The third lets software tell the
steppings apart, since the first two change what it sees.

=====  =========================================  ===========================
No.    Change and implementation                  Budget
=====  =========================================  ===========================
1      A node whose ``child_base`` is 511 ends    30 gates, exactly five a
       the walk at next hop ``leaf_base``. In     level, no margin
       each of walks 1 to 6 the base is decoded
       (and4, and4, and3) and the slot's child
       and leaf bits are forced off (two nor2b),
       so the slot takes the empty-slot path to
       the node's default.
2      A sticky ``STATUS`` bit 16 records a       about six gates and one
       label-table parity error and is cleared    flop
       by writing 1. One spare flop takes the
       existing label parity error net and the
       ``STATUS`` write strobe and joins the
       status read data.
3      ``ID`` reads 0x4C50_4D11, with             30 gates
       ``stepping`` (bits 7:4) at 1. Three
       spare gates decode a local read of
       offset 0x000 from A0's address decode
       and set APB read data bit 4.
=====  =========================================  ===========================

Change 1 lands on the one-cycle walk path. The decode runs from the
``child_base`` register bits in parallel with the slot select, so the path
gains one nor2b and uses part of the 1 ns kept for it (section 9).

Change 2 takes 21 gates and the flop in the layout, six of them repeaters.
The ``STATUS`` write strobe arrives late in the cycle and passes only two
of the next-state gates. In the A0 layout of run-36 the flop, its
next-state gates and the ``STATUS`` read data stand in channel 2 beside the
command core, and three spare and3 gates with their inputs joined repeat
the flop's output on its 440 um way to the read data. The inverted core
reset that enables the hold term taps the reset tree at its nearest branch
with room under the fanout limit, which lies in channel 1, so three more
repeaters carry the reset round rows B and C through the east lane, about
1.9 mm. A spare antenna diode beside the inverter keeps the last segment
under the antenna ratio.

Change 3 takes three gates. A0's synthesis folds the ``ID`` constant into
the APB read data logic, so no net carries the ``ID`` select alone. Read
data bit 4 is an o21ai whose third input carries the core read term. A nor2b
on that input sets the bit for a local read at offset 0x000, decoded by an
and3 and a nor2b from the local read enable and the offset decode of A0
(``_0268_``, ``_0238_``, ``_0228_`` and ``_0276_`` in the A0 netlist).

The A0 design carries three hooks for these changes. The slot's child bit and
leaf bit are single named nets (``slot_child``, ``slot_leaf``) that feed all
their uses. Every ``child_base`` bit drives at most seven loads, so it can be
tapped without buffering. ``STATUS`` bit 16 is unused and reads 0 in A0, and
the label parity error pulse and the ``STATUS`` write strobe exist as nets. A
core reset clears the A1 sticky bit like the other status bits.

The respin follows the metal-only rules. No instance is added, moved or
resized, the clock tree is untouched and every flop keeps its scan position.
The XOR of every layer up to and including Contact between the A0 and A1 GDS
must be empty. The respin is a script on the A0 routed database, with the RTL
change as a patch in ``eco/``. It is proved equivalent to the patched RTL and
signed off again at the same limits. Because change 1 has no margin, the patch
is written and its gates counted at the trial netlist, before the spare plan is
final.

11. Verification
================

11.1 Models
-----------

A Python reference model (``model/``) gives the expected result of every key
for both steppings and writes the test inputs in ``tests/cases/``. Two small
Murphi models are checked by ``make model`` outside CI. The handshake model
covers the command handshake across the clock boundary with both resets. The
pipeline model covers bubbles, table writes, recirculation through the
two-port queue, the reservation and credits, and checks order, data and
deadlock. What each model leaves out, and any decision or counterexample that
it produces, is recorded in this section when the models have run.

11.2 Testbench runs
-------------------

The self-checking testbench ``deming_lpm_tb`` is written from the Deming-LPM
Interface Specification and this document. Its runs are listed below.

=========================  ====================================================
Run                        Covers
=========================  ====================================================
``+test=workload``         saturated mixed traffic for at least 10,000 cycles,
                           printing ``FIGURE pass_rate_permille`` and
                           ``FIGURE pass_latency_cycles``, then table writes
                           beside traffic
``+test=walk``             walks ending at every level and at a node default,
                           every label action and range case, child base 511
``+test=update``           subtree written child first then parent during
                           traffic, writes against lookups of the same word,
                           table reads
``+test=parity``           parity error injected in each table, status codes,
                           counters, sticky bits
``+test=credits``          credit starvation, credit at 32 held, credits at the
                           earliest legal edge after reset, full rate after it
``+test=queue``            full queue with recirculated and parser keys at one
                           edge, ``key_ready``, order
``+test=core_reset``       core reset alone mid-traffic and in the write cycle
                           of each table, APB access during it, first access
                           after it
``+test=apb_reset``        APB reset alone mid-command and at its minimum
                           length, first access after it
``+test=resets``           both resets at minimum length from a random state,
                           a reset in each cycle of the handshake
``+test=regs``             register map, ``apb_pslverr`` cases, counters
``+test=random``           random traffic and table writes against the model
=========================  ====================================================

11.3 Assertions and checks
--------------------------

Six RTL assertions in ``deming_lpm`` hold the write bus stable around every
write enable (section 4.3) and bound the queue's reservations and fill. Each
is disabled by the synchronized core reset and by the raw ``core_rst_n``,
since the synchronizer holds a random value at power-up until it has
clocked the reset in. ``make random-start`` repeats the reset runs with the
assertions on from ten random power-up states.

Short project scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, a
structural check that the registers in the fan-in of the macro
pins and clock-gate enables have synchronous or no reset, and the floorplan
and scan targets of the placed design (``make check-floorplan``: utilization,
keep-outs, pin sides, macro orientation, lane crossings, spare distance,
chains and routing layers). The A1 gate count is checked in ``eco/``. The
production memory test over APB (``make memory-test``) and the list of
registers and cells at the macro pins by scan chain (``make scan-report``)
are given in the Deming-LPM Integration Notes, sections 7 and 8.

``make antenna-gds`` runs the PDK's antenna rule deck on a final GDS with
the macros' contents, changed so that a diode protects a gate only from the
layer that joins the two, and fails on any gate at or above the ratio of 200. The
router's own check reads only the macro abstract, and the deck as shipped
takes a diode anywhere on the net as protection. ``make antenna-gds-bad``
runs it on the final GDS with every antenna diode taken out, which must
fail on cumulative metal ratios.

``make label-range`` writes the label and next-hop tables over APB, with a
live action in every label word, and sends every label from ``LABEL_BASE`` to
512 above it, counted in 20 bits, and two below it, at each of the bases
0xFFFFF, 0xFFF00, 0xFFE01 and 0x12345. Each label inside the table must give
its word's result and every other label a label miss, as the Deming-LPM
Interface Specification, section 2.3, requires of labels that wrap past
0xFFFFF. ``make label-range-bad`` runs the test on a copy of the RTL whose
range check ignores the borrow bit of the difference, and that run must fail
with the lines listed in ``tests/cases/label_range_bad``.

11.4 Sign-off
-------------

Sign-off is the installed ``signoff`` command, with one configuration for
each layout under the locked limits: ``signoff/deming_lpm.toml`` for A0,
``signoff/deming_lpm_a1.toml`` (named ``deming_lpm-a1``) for A1 and
``signoff/deming_lpm_compact.toml`` for the compact derivative. The modes
are ``func`` and ``shift``. Only its SIGNOFF PASS counts as signed off.

``make`` builds every stage to the hand-off views of both steppings and of
the compact derivative (GDS, LEF, netlist, SDC of each mode, Liberty and
SPEF at the slow, typical and fast corners, each Liberty in a session of
its own, and the clock insertion summary, in ``build/flow/views/base``,
``build/flow/views/a1`` and ``build/compact/views/base``), and reruns a
stage only when the content of its inputs changes. Stepping A1 is built by
``make a1-layout`` from A0's routed database.

``make signoff`` rebuilds what changed and runs, for A0, the whole sign-off
and the project's own checks on the final database (floorplan, scan shift,
four-state reset, ``report-clock``, ``antenna-gds``). For A1 it runs its
sign-off, the
comparison with A0 (``a1-check``), the proof against the patched RTL
(``a1-equiv``), scan shift, its views, the XOR with A0 through Contact
with its moved-cell bad case and ``antenna-gds-a1``. Beside them it builds
the compact derivative
from A1's RTL in ``build/compact`` and runs its sign-off and its own checks
(``make signoff-compact``: the floorplan, scan shift, four-state reset,
``report-clock`` and ``antenna-gds`` on its final database, the table of
worst paths by stage and the final layout on sign-off's extraction). Any flow, report or check
target runs on the derivative as ``make compact-<target>``. From an empty
``build/`` ``make signoff`` took 119 minutes at eight threads a flow with
the three layouts side by side (run-39).

``make ci``, the test command of continuous integration, runs the
reference model's self-test, the sign-off function checks (lock, design,
bench, coverage, mutants) and those of stepping A1 on the patched RTL
(lock, design, bench), the flow through global placement of A0 and of the
compact derivative with the constraint and floorplan checks (a planted bad
floorplan of each must fail), the early sign-off run on each placed
database, the reset runs from ten random power-up states with the RTL
assertions on for A0's RTL and for A1's, the scan shift and four-state
reset checks, the memory test and the label range test, each with a bad input
that must fail.
The derivative's bench is A1's and runs in ``function-a1``.

Other targets are ``make synth``, ``floorplan``, ``place``, ``cts``,
``route-global``, ``route``, ``gds``, ``a1-layout``, ``report-place``,
``report-paths``, ``report-clock``, ``report-slack``, ``report-stages``,
``report-signoff-paths``, ``picture``, ``spare-map``, ``views-a1``,
``xor-a1`` and ``xor-bad``, ``function-a1``, ``random-start``,
``random-start-a1``, ``scan-shift``, ``scan-report`` and
``scan-report-a1``, ``memory-test``, ``memory-test-bad`` and
``memory-test-a1`` (A1's RTL, outside CI), ``label-range`` and
``label-range-bad``, ``antenna-gds``, ``antenna-gds-a1`` and
``antenna-gds-bad`` (outside CI), ``make
model`` (the Murphi models, outside CI) and ``eco/count_a1_gates.sh`` (the
A1 gate count, after ``make synth a1-synth``).

12. RTL freeze
==============

The RTL is frozen at commit 610d5a6 (stepping A0). After freeze an RTL
change needs a reason from a report, a review or a failing test, and that
reason is written in its commit. Stepping A1 is the patch in ``eco/`` and
leaves the A0 RTL as it is. One change to A0's RTL followed a failing test
after both steppings were released: ``LABEL_BASE`` has no reset (commit
0636f9c). A0 was laid out again on the same outline and A1 respun on that
layout.

The outline is fixed from the measured cell area, spares included and fill
excluded, as a core of 1.250 + *A* / 0.56 mm2 at 1.3 to 1, rounded to whole
sites (0.48 um) and rows (3.78 um). The figures of run-05 are listed below.

==========================  ===========  ====================  ====================
Cell area *A*               mm2          Core at 56%, 1.3:1    Die
==========================  ===========  ====================  ====================
placed, before the tree     0.503        1,699.20 x 1,266.30   1,719.36 x 1,288.98
routed, tree and repair in  0.605        1,740.96 x 1,341.90   1,761.12 x 1,364.58
==========================  ===========  ====================  ====================

From the placed area the 1.3 to 1 core (1,671 x 1,285 um) is narrower than
the 1,699 um floor of two macros and two lanes, so the width stays at the
floor and the aspect ratio rises to 1.35. The clock tree, hold buffers and
repair add 20% to the placed area, and the planning estimate of 0.56 mm2
counted them too. The outline is therefore the second row, a core of
1,740.96 x 1,341.90 um (aspect ratio 1.30) in a die of 1,761.12 x 1,364.58 um,
which gives 56% with the routed cells. From run-07 on, the block is built on
this outline, and ``make check-floorplan`` fails on any other core or die.

13. Compact derivative
======================

13.1 Function and setup
-----------------------

The compact derivative ``deming_lpm_compact`` is stepping A1's function on a
smaller outline. It is synthesized from the A0 RTL with the A1 patch of
``eco/`` applied and built as an ordinary all-layer layout, so no spare cell
is taken by a change and its own spares stay free for a metal-only respin.
Its software view is A1's (Deming-LPM Interface Specification, section 3.2),
and its testbench is A1's. The macros, clocks, modes, ports and pin edges,
layers, power grid, IR-drop limit, scan and spare rules are those of
sections 3 to 9. Its sign-off configuration is
``signoff/deming_lpm_compact.toml`` under its own locked limits, which add
the outline goal of at most 2,343,300 um2 of die.

The flow setup ``flow/deming_lpm_compact/config.mk`` takes deming_lpm's and
changes the outline, the utilization band of the floorplan check and the
parasitic estimates (section 13.5). The folder holds only the files in
which the derivative differs, and every other flow script is deming_lpm's,
which finds its objects by query and follows the new outline.

13.2 Outline
------------

The frozen design's final cell area is 577,182 um2 (run-27), 53.2% of the
1,085,895 um2 outside the macros. At 56% those cells need 1,030,682 um2, so
the core loses 55,213 um2, or 31.71 um of height at the frozen width, nine
rows rounded up. The fixed rows of the stack (the empty row, two strips, four
macro slots of 52 rows and the spacer) add up to 213, and both channels take
an even number of rows, so the core keeps an odd row count. Nine rows fewer
would leave 346 rows, and row D would then turn a VDD edge to its macros,
which needs 2.815 um against the 2.61 um of a slot. Eight rows fewer gives a
die of 2,349,933 um2, over the bound. The outline is therefore ten rows
fewer, as listed below.

==============================  ======================  ======================
Figure                          deming_lpm              deming_lpm_compact
==============================  ======================  ======================
core                            1,740.96 x 1,341.90 um  1,740.96 x 1,304.10 um
rows                            355                     345
die                             1,761.12 x 1,364.58 um  1,761.12 x 1,326.78 um
die area                        2,403,189 um2           2,336,619 um2
area outside the macros         1,085,895 um2           1,020,078 um2
utilization, run-27's cells     53.2%                   56.6%
aspect ratio of the die         1.29                    1.33
==============================  ======================  ======================

The width stays at the frozen 1,740.96 um. The lanes carry 131 and 146
crossings of their 229 usable tracks (run-27), and the global route uses
them at about 80% with Metal2 held back by 45% (section 7.5). A narrower core
would take lane tracks before it saved the area of a row.

13.3 Row stack and channels
---------------------------

The rows come from channel 1. On run-27's final layout channel 1 stood at
64.0% and channel 2 at 49.6% (``make check-floorplan`` on the final
database), but channel 2's height is set by the horizontal tracks of four
macro pin edges, on which it overflowed at 36 rows (run-09), not by its
cells. The strips, the spacer and the empty row are set by the spare reach
and the well rules (sections 7.3 and 7.7). Channel 2 is sized by the same
rule as in section 7.4 and comes out at 38 rows again, and channel 1 takes
the rest, 94 rows. The stack is listed below, from the south, in core
coordinates.

==========  ==================================================  ====  ==========  ==================
Row         Contents                                            Orn.  Pins face   Core y (um)
==========  ==================================================  ====  ==========  ==================
strip       one cell row of spare groups, above an empty row                      3.78 to 7.56
A           ``u_label`` west, ``u_nexthop`` east                MX    channel 1   10.17 to 201.51
channel 1   key queue, issue, ``u_level0`` at the west end      R0                204.12 to 559.44
            (R0, rows 106 to 137), label stage, walks 0, 1
            and 6, next hop, result, credits
B           ``u_node1`` west, ``u_node6`` east                  R0    channel 1   562.05 to 753.39
spacer      two cell rows of spare groups                                         756.00 to 763.56
C           ``u_node2`` west, ``u_node5`` east                  MX    channel 2   766.17 to 957.51
channel 2   walks 2 to 5, update engine, APB interface under                      960.12 to 1103.76
            the north pins
D           ``u_node3`` at the west core edge, ``u_node4`` at   R0    channel 2   1106.37 to 1297.71
            the east core edge
strip       one cell row of spare groups                                          1300.32 to 1304.10
==========  ==================================================  ====  ==========  ==================

The channels are listed below with the planned density, the grown cell
area (synthesized area times 1.2) over the room left by the pin keep-outs
and ``u_level0``, and the density that ``make compact-check-floorplan``
measures on the placed design, over the free area of the channel.

==========  ========================  ===================  ==========  ====================
Channel     Height                    Grown cell area      Planned     Placed (run-29)
==========  ========================  ===================  ==========  ====================
channel 1   94 rows, 355.32 um        0.411 mm2            79.6%       65.5%
channel 2   38 rows, 143.64 um        0.121 mm2            60%         56.4%
==========  ========================  ===================  ==========  ====================

On the frozen outline channel 1 planned 70.5% and reached 64.0% on the
final layout. The ten rows raise its final density to about 71% for the
same cells, which the global route judges (section 13.6).

The timing-driven placer pulls part of the issue unit toward the command
core in channel 2, so that the credit and queue-count paths cross the lanes
twice (run-29: 144 cells; run-36: 149 cells and -1.062 ns of setup routed).
After global placement every cell of ``u_issue`` and ``u_key_queue`` above
channel 1 therefore moves straight down into its upper 100 um
(``flow/deming_lpm_compact/issue_place.tcl``), where A0's placer leaves
them.

13.4 Lanes, pins and spares
---------------------------

The lanes, the pin edges and the spare rules are those of sections 7.5 to
7.7, and the scripts place them from the new row stack. On the placed
design of run-29 the lanes carry 115 crossings in the west and 152 in the
east, against 229 usable tracks each. The pins keep their edges, and the
pin placer orders them along each edge by the placed logic (Deming-LPM
Integration Notes, section 11). The spare plan gives 520 groups with
33,229 um2 of cells (67 grid groups, against 80 on the frozen outline),
and the farthest core point is 99.2 um from a group. That is 5.6% of the
final cell area against the 3% required. The count follows from the
spacing that the reach needs (99.2 um against 100 um), not from the share.

13.5 Parasitic estimates
------------------------

The flow's placement, tree and global-route repair time the design on
estimated parasitics, and sign-off on the extraction with the kit's rules,
capacitance times 1.12 at the slow corner and 0.88 at the fast corner. On
the frozen design the estimate was far from the extraction: the ECO stage
of run-27 started at -0.920 ns where global route had ended with timing
met. The nets of run-27 were compared one by one (run-29): Metal5, which
carries the long horizontal runs over the channels and the macros, has
2.7 times the platform's capacitance per micrometre in the extraction,
because the platform leaves out the coupling of dense lanes and trunks,
and that alone accounts for 99% of the gap. Detours and layer assignment
are not a cause. The derivative's estimates therefore use the values below,
fitted per layer to the routed nets over 200 um of run-27, at the slow
corner with sign-off's factor (``flow/deming_lpm_compact/layer_rc.tcl``).

=======  ========================  ===========================  ===================
Layer    Platform C (fF/um)        Fitted C, slow (fF/um)       R (ohm/um)
=======  ========================  ===========================  ===================
Metal2   0.169                     0.145                        0.44 (platform 2.54)
Metal3   0.183                     0.198                        0.44 (platform 1.54)
Metal4   0.166                     0.190                        0.44 (platform 0.63)
Metal5   0.086                     0.230                        0.44 (platform 0.68)
vias     n/a                       n/a                          20 (platform 2)
=======  ========================  ===========================  ===================

The fast corner takes the same values times 0.88 / 1.12. Two targets hold
the flow to sign-off: the worst path of each group at global route within
0.10 ns of the routed database on the extraction, and routed setup before
the ECO stage no worse than -0.16 ns (2% of the period), so that the
scripted ECO repairs only the last violations. ``make report-stages`` gives
the worst path of each group at placement, after the tree and at global
route on the flow's estimates and on the routed database on the extraction
that the ECO reads, and ``make report-signoff-paths`` the final layout on
sign-off's own slow extraction. Run-29 met the first target in five of nine
groups and routed at -0.235 ns. The rest of its loss lay on lane crossings
of about 2 mm, whose routed delay exceeded the estimate by 0.15 ns each
with their loads matched, so the tree and global-route repair keep 0.25 ns
of setup in hand.

13.6 Clock tree
---------------

The tree is the structure of section 8.2, laid out by the same scripts from
the new outline: the root at the west pin, hubs in the thirds of channel 1
and the halves of channel 2, taps at the centres of their sinks, strong
buffers at the gates, split gated nets with their far part through the
nearer lane window, and SRAM clock buffers within their bounds. Two rules
were added for the derivative, and neither acts on the frozen layout:

* More than eight gates whose nets cross a lane from one channel take one
  tap line a group of eight, within the fanout limit. Channel 1 has nine
  such gates in the derivative and six in A0.
* A leaf whose registers span more than 1,000 um, or whose slowest clock
  pin slews more than 0.20 ns at the slow corner on the placement
  estimate, keeps its nearest run of neighbours, and each other run along x
  (at most 150 um) gets a leaf buffer of its own. The tree builder gave
  walk 3's scattered registers in channel 2 a leaf 1,507 um long, which
  reached 264 ps of clock slew at typical (run-29), and one of 876 um that
  reached 297 ps (run-30). The frozen layout's longest leaf spans 865 um
  and slews 0.182 ns on its estimate.

The tree's figures on the final layouts of run-36 (``make report-clock``
and ``make compact-report-clock``) are listed below against the targets of
section 8.2.

===========================================  ==========  ==========  ==========
Quantity at the slow corner                  Target      A0          Derivative
===========================================  ==========  ==========  ==========
mean ``core_clk`` insertion delay            2.5 ns      2.30 ns     2.47 ns
port registers from their mean               150 ps      179 ps      131 ps
spread of the ungated registers              0.35 ns     0.277 ns    0.172 ns
spread of the gated registers                0.40 ns     0.533 ns    0.617 ns
clock pin slew, typical corner               150 ps      113 ps      93 ps
===========================================  ==========  ==========  ==========

The derivative misses the gated spread target, and A0 the port-register
and gated spread targets, within the sign-off limit of 300 ps at the port
registers. In run-34 the derivative also missed the insertion delay
(2.66 ns) and the port registers (181 ps).
With the fitted estimates the tree's wires time slower than on the
platform's, so the tree is balanced to a later branch (2.80 ns on global
routes, A0 2.23 ns), and walk 2 and walk 3's gated nets, split across the
lanes, are the latest. The clock pin slew is the one after the ECO stage's
rule below; without that rule the same tree read 200 ps on one register
(run-32).

A leaf can still slew more routed than its estimate: in run-32 a leaf of
the level-0 read word ran round ``u_level0`` to one register and reached
200 ps at typical. The ECO stage therefore moves every register whose clock
pin slews more than 0.15 ns at the slow corner on the extraction to a leaf
buffer of its own on its leaf's input net
(``flow/deming_lpm_compact/eco_clock.tcl``). In run-33 and run-34 that
moved the one register, and in run-36 five registers of walk 1's
``a_dest`` leaf. The same stage splits a leaf that drives more than eight
registers, as the tree builder left five side-pipe leaves of 16 in run-36,
handing the farther half to a buffer on the leaf's input net. The new leaf
nets are not yet extracted when hold is repaired, so their registers are
repaired against more hold uncertainty in that session: 0.45 ns on a moved
register, whose new buffer draws its leaf's input wire out to it, and
0.10 ns on a split leaf. In run-36 the worst clock pin then slews 93 ps at
typical.

13.7 Closure
------------

The derivative closes on the flow's own repair. In run-36 the routed
database started the ECO stage at +0.007 ns of setup, with the issue unit
held in channel 1 (section 13.3; -1.062 ns without that rule), and the ECO
stage moved five registers to leaves of their own, split five leaves,
buffered seven weak drivers, inserted five hold buffers and routed 429 nets
again. The figures of the sign-off run and the open items are in the
README, with the runs that made them (``runs/run-28.rst`` to
``runs/run-36.rst``).
