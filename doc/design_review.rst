.. ===========================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ===========================================================================

=============================
Deming-LPM Design Review
=============================

The plan of the slice was reviewed before design work by working concrete
cases through it, and each fault listed below was shown with its failing case.
Findings R1 to R12 and L1 to L6 come from the first review and S1 to S3 from a
second review of the fixed plan. F1 to F8 come from a review of the
floorplan, power and clock sections when the block moved onto the outline
fixed at RTL freeze. Every fix is part of the Deming-LPM Specification, and
the last column names the test or run that covers it.

====  ============================================  ========  ============================================  ==============================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
R1    The first floorplan sent the queue output,    high      Every pass starts and ends in channel 1 and   global route of the trial
      the pop-and-route key, the APB bus, the                 the middle of the walk lies in channel 2, so  netlist, ``make
      write bus and two walk hops across rows B               only the walk state (about 40 wires) crosses  check-floorplan``
      and C. That is 300 to 500 wires against                 each lane. The update engine stands under
      about 300 usable tracks in three 40 um                  the APB pins and no logic stands between
      lanes, so the block cannot route.                       rows B and C. The lane count with 35% held
                                                              back is kept in the Deming-LPM
                                                              Specification, section 7.5.

R2    Rows A and D had their unpinned edge on the   high      One spare row between rows A and D and the    ``make check-floorplan``
      core edge and their pin edge 15 um clear, so            core edge, two between rows B and C, no halo  (spare distance on the placed
      the centres of four macros were 110.7 um                on unpinned edges, and groups at most 40 um   database)
      from the nearest spare group. The planned 58            apart along every unpinned long edge.
      um spacing assumed a group on the macro edge
      itself.

R3    A 170 um logic spacer between rows B and C    high      No logic in the spacer. The queue moves to    placement density of the trial
      had 0.225 mm2 for the 16-entry queue (0.142             channel 1, and each channel height follows    netlist, ``make
      mm2 with its read mux), the issue register,             its own cell list at no more than 65% local   check-floorplan``
      the update engine and the level-0 registers,            density.
      which is 78 to 100% before tree and repair.

R4    Two macros and three 40 um passages need      high      The outline follows the row stack of two      outline computed at RTL
      1,689 um of width, not the 1,650 um planned,            macros and two 65 um lanes, about 1,700 um    freeze, ``make
      and the row stack then missed 56% at 1.3 to             wide, and the planning cell area gives 1,713  check-floorplan``
      1.                                                      x 1,318 um. A smaller measured area raises
                                                              the aspect ratio, which the specification
                                                              states.

R5    About 85 APB, clock and reset pins in a 40    medium    Row D stands at the west and east core        ``make check-floorplan`` (pin
      um north gap need about 85 of its 100                   edges, which opens a gap of about 144 um at   sides)
      tracks, beside the clock trunk.                         the north middle.

R6    A parser key accepted at edge 3 and a         high      Two write ports, both written at the tail at  ``+test=queue``, pipeline
      pop-and-route key decided at the same edge              one edge with the recirculated key first.     Murphi model
      both need a queue write. The queue had one              The reservation keeps room for both.
      write port and ``key_ready`` was registered
      before the decision, so one key was lost.

R7    A core reset dropped up to five posted        high      One outstanding command on a four-phase       handshake Murphi model,
      writes already answered OKAY. After an APB              level handshake, command and data registers   ``+test=core_reset``,
      reset the core could sample a stale Gray                without reset, non-posted writes, a core      ``+test=apb_reset``,
      pointer and apply an old write again. With a            side re-armed only after it sees the request  ``+test=resets``
      toggle handshake a read after a core reset              low, and ``apb_pslverr`` when the APB side
      could complete with cleared data.                       sees the core in reset.

R8    A core reset that drops ``A_WEN`` or moves    high      Every register in the fan-in of a macro pin   ``+test=core_reset`` (reset in
      ``A_ADDR`` inside the macro's 0.85 ns setup             is reset synchronously or not at all          the write cycle of each table,
      and hold window leaves the word undefined,              (extended by S1).                             then a read-back), structural
      although the tables are to survive a core                                                             check of those registers'
      reset.                                                                                                reset pins

R9    At all pop-and-route with minimum-size        medium    A bubble takes the first idle issue cycle     ``+test=workload`` (table
      frames (119 M passes/s) only 4.8% of slots              and is forced only after 32 cycles, and       writes beside saturated
      are spare, while back-to-back table writes              commands are non-posted, so forced bubbles    traffic)
      could take 7 to 8 M slots/s and hold the                take at most 3.0% of slots.
      slice to about 58.5 Mpps.

R10   Ending the walk at ``leaf_base`` for a node   medium    An A0 encoding in which an empty slot ends    A1 gate count (eco/), A1
      with any bitmap takes three decode gates a              at the node's default ``leaf_base`` and       equivalence and sign-off
      level, plus gates to suppress the continue              leaves start at ``leaf_base + 1``. A1 then
      and zero the count. That is eight gates a               forces the slot's child and leaf bits off,
      level and 48 in all against the budget of               three decode gates and two nor2b a level, 30
      30.                                                     in all with no margin. Those nets stay
                                                              single and named, with fanout headroom.

R11   Credits pulsed while the slice's reset        medium    ``core_rst_n`` also resets the header         ``+test=credits``
      synchronizer still holds are lost for good,             editor's buffer, and credits start no
      and a lone core reset strands the credits of            earlier than the fourth ``core_clk`` edge
      up to 17 results in flight. Throughput falls            after release.
      to 71 to 90% of one pass per cycle.

R12   The budgets used an address setup credit of   medium    Figures corrected in the Deming-LPM           placed timing by path group
      0.74 ns where real slews give 0.52 to 0.60              Specification, section 9, with 1 ns of the    (runs/)
      ns, and a data hold of 0.85 ns where the                walk hop kept for the A1 change.
      slow corner gives 1.05 ns. The
      SRAM-to-register margin is only about 0.65
      ns and the lane hops are about 1.4 mm.

L1    A label parity error on the first pass of a   low       The key is not recirculated and its pass      ``+test=parity``
      pop-and-route key leaves no result to carry             ends with a result that carries the parity
      the status.                                             status.

L2    A 20-bit label, or an out-of-range table      low       The label is taken as an offset from          ``+test=walk``, ``+test=regs``
      address, aliases onto another entry (label              ``LABEL_BASE`` with a range check that ends
      512 would read entry 0).                                in label miss, and an APB address beyond a
                                                              table answers ``apb_pslverr``.

L3    A clock-gated stage register in an empty      low       Valid bits are never clock gated.             ``+test=workload``,
      slot could present an earlier slot's pass                                                             ``+test=random``
      again.

L4    Stepping A1 has no spare antenna diodes and   low       Spare groups include antenna diodes, and the  A1 gate count (eco/), A1
      cannot buffer a tapped net.                             nets that A1 taps keep fanout headroom.       sign-off

L5    The scan ports had no budget in functional    low       The locked limits give ``scan_*`` a           placed timing by path group
      mode, so their paths were unconstrained                 functional budget.                            (runs/)
      there.

L6    The plan disagreed with itself on whether a   low       A recirculated key is written at the queue's  ``+test=queue``, pipeline
      recirculated key bypasses the queue, which              tail.                                         Murphi model
      would let it overtake queued keys.

S1    An asynchronously asserted core reset clears  high      The core reset is synchronized in assertion   ``+test=core_reset`` (reset in
      a slot's valid bit just before the edge that            and release, and every core register that     the write cycle of each
      loads a macro's write-enable and                        can reach a macro pin or a clock-gate enable  table), structural check of
      address-select registers. Their D inputs                is reset synchronously from it.               those registers' reset pins
      change inside the setup window, so the
      enable can load 1 while the select loads 0,
      or either can go metastable, and a wrong
      table word is written.

S2    Next-hop write A is forced after 32 cycles    high      A minimum APB reset of 32 ``apb_clk``         ``+test=apb_reset``, handshake
      and reaches the table about 376 ns after the            cycles, derived from the longest command,     Murphi model
      core accepts it. An APB reset of eight                  and an APB side that waits for the
      cycles (160 ns) ends before that, write B               acknowledgement low after its reset before a
      reuses the command registers, and A's                   new request.
      acknowledgement completes B, which is never
      applied.

S3    Inside each large macro, a point 103 um from  high      Spare groups also stand in the first cell     ``make check-floorplan``
      the unpinned edge and straight above a strip            row against each large macro's pin edge, at   (spare distance on the placed
      group is 104.9 um from it, and on the pin               most 35 um apart, as an exception to the 15   database), ``make signoff``
      side 88.3 + 15 + 1.9 = 105.2 um from the                um keep-out with pin access planned around    on the routed layout: 98.9 um
      nearest channel cell. A band 98 to 108 um               them.                                         in run-17, closed
      from the unpinned edge has no group within
      100 um, about 40 um wide between the points
      of the 140 um grid.
====  ============================================  ========  ============================================  ==============================

The review of the changed floorplan, power and clock sections found the
faults listed below. It worked from the requirements and those sections
only.

====  ============================================  ========  ============================================  ==============================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
F1    A large macro is 50.62 rows high, so with a   high      Each macro takes an even number of rows       ``make check-floorplan``
      whole clearance row on each long edge its               starting on an even row, so both              (spare reach on a 2.5 um grid;
      off-grid edge is 5.22 um from the next row.             neighbouring rows turn their VSS edge to it   98.9 um on the floorplan of
      Its two spare rows are then 200.34 um                   and 2.61 um suffices. The spare rows are      run-09)
      apart, and a point just past mid-height is              196.56 um apart, and the check samples
      100.17 um or more from any group.                       finely enough to see the band.

F2    The channels, spare rows and keep-outs hold   high      Channel 2 is sized at 60% from its own        utilization and channel
      0.557 mm2 of cells at the planned densities             cells and channel 1 takes the rest. The       densities in
      against 0.605 mm2 routed, so channel 1 runs             whole-row slots return the clearance rows     ``make check-floorplan``;
      at 74 to 78%.                                           to the channels. The density of each          global route of each run
                                                              channel is reported on every placed run.

F3    If ``u_level0`` stood at x = 0, the 190       medium    ``u_level0`` stands in line with the west     ``make check-floorplan``
      west-lane nets and 147 pins of ``u_node1``              macros, 84.48 um from the core edge, so the   (lane and u_level0 position)
      would share a 40 um window of 124 usable                lane continues past it to row A.
      tracks.

F4    Spare flops in a strip hang on a clock leaf   medium    Spare flops stand only in the channels,       ``make report-clock``, clocks
      net of about 1.2 mm, because the strips and             and the strips and spacer hold gate groups.   check of sign-off
      the lanes beside row A hold no buffer site.
      Its slew is up to 450 ps at typical.

F5    A gate group's 11 inputs share one tie cell,  medium    No change. Sign-off's fanout check passed in   electrical check of sign-off
      against the Liberty fanout limit of 8.                  run-06 with these tie nets of 11 loads, so
                                                              it does not count tie cells.

F6    NBL.d needs a buried layer that neither the   low       The clearance takes the widest rule that can  DRC of the next whole
      SRAMs nor the cells draw. NW.b and NW.b1                apply and derives it per row orientation      sign-off run
      govern, and the derivation ignored row                  (Deming-LPM Specification, section 7.3).
      orientation.

F7    Sections 7.5 and 7.7 disagreed on whether     low       The lane windows are the two spacer rows      ``make check-floorplan``
      the lane windows are placeable.                         inside the lanes, open to cells, with gate    (blockages)
                                                              groups at 30 um.

F8    The row sums of sections 7.2 and 7.4 left     low       Corrected.                                    none
      out the clearances, and the core is 42.0 um
      wider than two macros and two 65 um lanes,
      not 41.4.
====  ============================================  ========  ============================================  ==============================

Compact derivative
==================

The plan of the compact derivative, stepping A1's function on an outline at
56% of the frozen design's final cell area, was reviewed by reading it
against the landed design, its scripts and run records. The findings are
listed below.

====  ============================================  ========  ============================================  ==============================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
C1    Nine rows cannot be cut. The fixed rows add   high      The bound stays at 2,343,300 um2 (56% at the  ``make compact-check-floorplan``
      up to 213 and both channels take an even                frozen width, nine rows rounded up), and the  (outline against its plan),
      number of rows, so the core keeps an odd                outline is ten rows fewer: 2,336,619 um2,     global route of run-29 without
      count, and 355 - 9 = 346 is even. Row D's               56.6% on run-27's cells. Channel 1 then       overflow, sign-off's die area
      rows would turn VDD to the macro (2.815 um              plans about 79.5% on grown cells.
      needed, 2.61 um left). Eight rows fewer
      gives 2,349,933 um2, over the bound.

C2    The floorplan check held the frozen outline   high      Each layout's setup gives its outline and a   ``make check-floorplan`` and
      and failed above 56%, so it failed the                  utilization band, which the floorplan         ``make compact-check-floorplan``
      derivative by construction, and a 56% floor             stores as plan properties and the check       with their bad cases
      would fail A0 at 53.2%.                                 reads. A0 keeps its outline and a ceiling of  (``tests/cases/floorplan_bad``,
                                                              56%; the derivative has its own outline and   ``floorplan_bad_compact``)
                                                              a band of 50% to 59.6%.

C3    Once the flow and sign-off use the same       high      The target is global route against the        ``make compact-report-stages``
      scaled extraction they agree by                         routed database on sign-off's extraction,     and
      construction, while A0's nanosecond was lost            0.10 ns per path group, beside routed setup   ``compact-report-signoff-paths``
      between the global route's estimate and the             no worse than -0.16 ns before the ECO. The    (runs/run-29.rst to run-34.rst)
      routed wires (run-16: +0.049 ns at global               estimate's layer RC is fitted to the
      route, -1.409 ns at the ECO's start).                   extraction (Deming-LPM Specification,
                                                              section 13.5).

C4    Random starts on A1's RTL conflict with the   medium    ``make random-start-a1`` runs the script on   ``make random-start-a1`` in CI
      locked bench makefile, and pointed at A1's              A1's RTL with A0's run list and the A1
      design file the reset filter picks two of               define, outside ``tb/``.
      the four reset runs.

C5    Two make targets write files that the         high      The derivative has its own power-source file  A0 and A1 rebuilt with the
      released configurations read (the power                 (``signoff/deming_lpm_compact_power.toml``),  derivative's scripts (run-31
      sources that both include, the README's                 picture and spare map. A0 and A1 are          and release run-34), final
      picture of A0), and an md5 of A0's DEF                  rebuilt after the change and their final DEF  DEF md5 and GDS against
      alone would not catch a change there.                   and GDS compared with run-27's.               run-27
====  ============================================  ========  ============================================  ==============================

The derivative's own floorplan and flow decisions are listed below with the
data that set them.

====  ============================================  ============================================  ==============================
Id    Decision                                      Reason                                        Covered by
====  ============================================  ============================================  ==============================
D1    Channel 1 gives all ten rows (104 to 94).     On run-27's final layout channel 1 stood at   global route of run-29 without
                                                    64.0% and channel 2 at 49.6%, but channel     overflow, channel densities in
                                                    2's height is set by the horizontal tracks    ``make compact-check-floorplan``
                                                    of four macro pin edges, on which it
                                                    overflowed at 36 rows (run-09).

D2    The width stays 1,740.96 um.                  The lanes carry 131 and 146 crossings of      lane crossings in ``make
                                                    229 usable tracks (run-27), and the global    compact-check-floorplan``
                                                    route uses them at about 80% with Metal2
                                                    held back by 45%; held back by 65% they
                                                    overflowed. A narrower core would take
                                                    lane tracks first.

D3    The estimates use layer RC fitted to the      On run-27 the platform's Metal5               runs/run-29.rst (table by stage
      extraction.                                   capacitance was 2.7 times under the           and group)
                                                    extraction and explained 99% of the gap of
                                                    91.7 pF between the global route's estimate
                                                    and the routed nets. Detours and layer
                                                    assignment were not a cause.

D4    More than eight lane-crossing clock gates in  With the fitted estimates the placer put      ``make compact-report-clock``,
      a channel take one tap line a group of        nine gated groups of channel 1 partly in      sign-off's clock checks
      eight.                                        channel 2 (A0 has six), over the Liberty
                                                    fanout limit of one tap.

D5    The tree and global-route repair keep         Run-29's credit path crossed the lanes        runs/run-30.rst (routed setup
      0.25 ns of setup in hand.                     twice and lost 0.39 ns from global route to   before the ECO)
                                                    the routed extraction, of which the ECO may
                                                    leave 0.16 ns.

D6    A clock leaf that spans more than 1,000 um    Walk 3's scattered registers got leaves of    sign-off's clock slew check,
      or slews more than 0.20 ns at the slow        up to 1,507 um (264 ps at typical, run-29)    ``make compact-report-clock``
      corner on the estimate is split into runs     and one of 876 um (297 ps, run-30). A0's      (runs/run-32.rst,
      of neighbours with a buffer each, and in      leaves stay under both bounds (865 um,        runs/run-33.rst, run-34.rst)
      the ECO stage a register over 0.15 ns on      0.182 ns). One leaf round ``u_level0``
      the extraction gets a leaf of its own.        stayed under both and reached 200 ps
                                                    (run-32).
====  ============================================  ============================================  ==============================

LABEL_BASE and the core reset
=============================

The change that takes the core reset off ``LABEL_BASE`` was reviewed by
working cases through the changed RTL, stepping A1's patch and the
documents: power-up from a random state, each reset alone and both, a
``LABEL_BASE`` write in each cycle around a core reset, scan, the label
macro's address pins, the four-state reset test and the crossings. The
findings are listed below.

====  ============================================  ========  ============================================  ==============================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
B1    A core reset cleared ``LABEL_BASE`` while     high      ``LABEL_BASE`` has no reset. After power-up   ``+test=core_reset`` (labeled
      the label table kept its contents. Labeled              it is undefined until software writes it      keys through six core resets
      keys accepted when ``key_ready`` rose, about            with the tables (Deming-LPM Interface         of the minimum length)
      15 core cycles before an APB write can                  Specification, section 3.2).
      apply, took entry ``label`` in place of
      ``label - LABEL_BASE``, or missed.

B2    The released A0 database loads 0 into each    high      A0 is laid out again from the changed RTL on  run-36 (A0 equivalence, A1's
      ``label_base`` register under the core                  its frozen outline, A1's script respins that  frozen and XOR checks against
      reset (one a21oi a bit), so it is no longer             layout, and A1's frozen exceptions are taken  the new A0)
      equivalent to the changed RTL, and A1's                 from it.
      frozen exceptions name repair buffers of
      the released placement.

B3    The documents state the new behaviour, while  medium    The documents describe release 1.4, whose     run-36,
      release 1.3's layouts still clear                       layouts carry the change. Release 1.3's       ``runs/releases.rst``
      ``LABEL_BASE`` in a core reset.                         behaviour is kept in the release list.
====  ============================================  ========  ============================================  ==============================
