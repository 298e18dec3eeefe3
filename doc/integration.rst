.. ===========================================================================
.. integration.rst : what the chip provides around the slice
.. ===========================================================================

================================
Deming-LPM Integration Notes
================================

Deming-LPM is placed twice on the chip, once for each traffic direction. Each
instance sits between the parser, which sends it keys, and the header editor,
which takes its results and returns credits, and it is configured over APB.
These notes give what the chip must provide around one instance. Ports, word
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
insertion delay, which the hand-off timing views give. The views of the
release run (run-27, commit b1f5e0a, ``clock_insertion.txt`` beside the
views) give the figures below, in ns, from the clock pin to the clocked
pins; the register mean is the rising edge's mean arrival at the flops.
Stepping A1 keeps A0's tree, and its views are written the same way. Its
new loads move ``core_clk``'s register mean by 3 to 6 ps (2.396 ns slow,
1.518 ns typical, 1.026 ns fast) and its extremes by at most 5 ps.

======  ============  =============  =============  =============
Corner  Clock         min (rise)     max (rise)     register mean
======  ============  =============  =============  =============
slow    ``core_clk``  1.959          2.669          2.390
slow    ``apb_clk``   0.543          0.579          0.561
typ     ``core_clk``  1.226          1.697          1.514
typ     ``apb_clk``   0.351          0.373          0.363
fast    ``core_clk``  0.822          1.143          1.023
fast    ``apb_clk``   0.243          0.259          0.252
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
``core_rst_n`` rises. A core reset leaves the tables as they were but clears
``LABEL_BASE``, the counters and ``STATUS``, so software writes
``LABEL_BASE`` again after it. An APB access that completes with
``apb_pslverr`` because of a core reset has had no effect and is repeated.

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

The slice has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Seven
are clocked by ``core_clk`` and one by ``apb_clk``, and the scan insertion
report gives which chain is on which clock and its length. No chain within the
block mixes clocks, so the block has no lockup latches. A chip that joins
chains of different clocks must add its own lockup latches at the joins.

The test controls are listed below.

=========  ===========  =============  =======================================
Mode       ``scan_en``  ``test_mode``  Tester
=========  ===========  =============  =======================================
func       0            0              scan ports static
shift      1            1              both clock pins at 25 MHz, resets held
                                       high
=========  ===========  =============  =======================================

``scan_en`` is also the test enable of every clock gate and forces every SRAM
enable low, so shifting never writes a table. ``test_mode`` bypasses both
reset synchronizers, so the reset pins act directly and must be held high
while shifting.

8. Steppings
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

9. Sign-off state
=================

Both steppings are signed off in the release run of release 1.2 (run-27,
commit b1f5e0a), and ``signoff run --release`` passed for each. Nothing is
listed in ``signoff/pending``.

The setup margin of A1 is +0.037 ns at the slow corner, on a command engine
path that change 2 loads (A0: +0.078 ns on the walk). The walk change
(change 1) meets timing: the worst walk hop of A1 has +0.494 ns at the slow
corner on the flow's extraction (run-27), beside A0's +0.465 ns.

10. Compact derivative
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
derivative's ``core_clk`` tree is later than A0's: on the views of run-34
(commit 8403836, ``build/compact/views/base/clock_insertion.txt``) its
register mean is 2.667 ns slow, 1.681 ns typical and 1.134 ns fast, and the
chip's tree must balance that insertion delay for this layout. Its
sign-off state is given in the README with the run that made it.
