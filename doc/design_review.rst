.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and their coverage
.. ----------------------------------------------------------------------------

==========================================
Mizzle-VPU lane quad: design review
==========================================

1 Scope
=======

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show, each with its failing case. A second reading of
the plan and the requirements later added cases C1 to C3, and the change to
three pipes with whole-slice operand buffers was reviewed in the same way
(T1 to T4). Nothing was run in any review. Every fix below is in the specification, and no requirement was
eased. A review of release 1.0's RTL against the interface document added
cases E1 to E4, and each got a bench run before its fix, which ECO 1 made
(run record r22). The plan of release 2.0, with ECO 1 in the RTL and a clock
gate on each memory port, was read against the requirements, the
specification, the RTL, the clock tree stage and the kit's Liberty files,
which added cases P1 to P3. Two defects of release 2.0's RTL seen at the
ports, F1 and F2, each got a unit testbench run that failed before its fix
(run record r28).

2 Findings
==========

The table lists each finding with its severity, the fix, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``p40 = p1 * p9 + p2``: sources equal modulo 8 share a bank for every
       word, and a one-word operand register fixes both reads into one cycle of
       one read port. About a third of renamed FMAs have such a pair, which gives
       about 10.2 FMAs per cycle (6.8 at two pipes), below the target.
     - high
     - Two-word operand buffers for every FMA input and the store, and reads
       placed in either of the two cycles before use. A cycle model of the
       sequencer and banks shows the target before the sequencer's RTL.
     - cycle model; ``test=conflicts``; ``test=workload`` (``FIGURE
       fma_per_cycle`` at least 4 x ``FMA_PIPES`` - 1)
   * - R2
     - A store of 13 elements leaves a partial line, and under back-pressure up
       to 128 lines wait in memories that hold no strobes. A full strobe array
       costs about 8,000 cells.
     - medium
     - A partial flag per row and a 16-entry strobe queue in drain order. A
       store waits at issue while the queue cannot take its entries.
     - ``test=stores``; the strip's cell count at first synthesis
   * - R3
     - After a reset both link sides hold zero credits, so the first load waits
       forever. Granting the full depth instead loses a grant or a line when
       the partners leave reset a cycle apart.
     - high
     - Link-up signals ``lr_link_up`` and ``st_link_up``. Each receiver grants
       its depth only after it sees the partner's link-up, and both sides drop
       credits and lines when either falls.
     - ``test=link``; ``test=resets``
   * - R4
     - About 80 to 90 mW on 0.056 mm2. One source point a bump at 50 um pitch
       reads about 2.7% of drop, above the top's share.
     - high
     - Sources across each 16 um pad's footprint on the M9 straps, and the 3%
       shared as 2.5% for the top and 0.5% for the lane.
     - sign-off ``ir`` at both levels (first power grid)
   * - R5
     - An outline sized from plain flops starts the strip at 64 to 66%
       utilization once scan flops replace them.
     - medium
     - Outlines sized from scan-flop area. The strip is about 60 um wide and the
       quad about 387 um.
     - floorplan check in CI (utilization per partition and strip region)
   * - R6
     - A load at offset 1 reads memory 0 twice for the first word, so it reaches
       the bank write in cycle 8.
     - medium
     - The first line is held in the buffer data register and the next goes
       from the memories straight into the rotator register, so each memory is
       read once per line at any offset.
     - ``test=loads``; ``test=latency``
   * - R7
     - The ``hclk`` side learns of the ``vclk`` reset release two to three
       cycles late, so a read in that window gets ERROR or OKAY by clock phase.
     - medium
     - A window after the release, given in the interface's transfer
       section, in which either answer is correct. Outside it the answer is
       fixed.
     - ``test=resets`` (release swept over eight phases)
   * - C1
     - Seven stores at offset 1 of 32 elements and one of 4 elements fill 15 of
       16 strobe entries. A further offset-1 store needs two entries, and
       stores in flight make it worse when entries are counted on arrival.
     - high
     - Store rows and strobe entries are reserved at issue, counting every
       store not yet sent. A store issues only when all it needs is free.
     - ``test=stores`` (the 17-entry sequence)
   * - C2
     - The cache restarts alone: lines already buffered and the loads waiting
       for them stay, the missing line never comes, and 128 fresh credits
       exceed the free rows. Or ``vrst_n`` alone clears the rows while a miss
       for one of them is outstanding, and the late line marks it valid.
     - high
     - When ``lr_link_up`` falls the quad drops its operations, scoreboard,
       rows and credits. The cache must cancel its outstanding requests when
       ``st_link_up`` falls, before it accepts new credits.
     - ``test=link``; ``test=resets``
   * - C3
     - With every AHB input registered first, the slave cannot insert its first
       wait state in the cycle after the address phase.
     - medium
     - The select, transfer and ready inputs reach the ready and response
       registers through logic. The budget is 2,000 - 800 - 60 = 1,140 ps less
       setup.
     - ``test=ahb``; ``hclk`` setup at sign-off
   * - T1
     - A 32-element store of ``p8`` issued to an idle quad has its words in
       banks 0, 2, 4 and 6, and the window rule alone lets all four reads fall
       into one cycle, while the crossbar carries one word into a buffer a
       cycle.
     - high
     - The reservation table holds one capture per buffer and cycle besides one
       read per bank and cycle, and the cycle model enforces the same. The lane
       asserts one capture a buffer and cycle.
     - ``test=conflicts`` segment 8 (a store and an FMA on an idle quad); the
       sequencer's unit testbench; the lane's assertion in
       ``scripts/lane_latencies.sh``
   * - T2
     - One load and one store with every three FMAs move half the stated link
       traffic, so the target run never meets 7 operations in 8 cycles or 44 of
       64 read slots per lane.
     - high
     - The target run uses two loads and two stores with every three FMAs
       (plan, section 5.2.1). The store buffer has two word sets.
     - ``test=workload``: ``fma_per_cycle`` with the load and store line rates
       beside it
   * - T3
     - Back-to-back operations on a pipe: a window that opens after the last
       use has 6 cycles, not 7, and with one waiting operation a second set
       gains nothing.
     - medium
     - Use is defined at the read select, and the window runs from the cycle of
       the last selection to the cycle before the first (plan, section 4.3).
       The model, the reservation table and the RTL share the definition.
     - ``test=conflicts`` segment 9 (reads at both ends of their windows,
       counted by the probes of ``scripts/lane_latencies.sh``); the
       sequencer's unit testbench against the model
   * - T4
     - The strip outline was not resized for its corrected count, and the quad
       width did not add up.
     - medium
     - Both outlines follow from the synthesis of the frozen RTL with scan
       flops at 56% (plan, section 9.1).
     - the floorplan check and the targets' utilization of each partition
   * - E1
     - The cache leaves its reset after the quad and pulses ``st_credit`` in
       the cycle in which it raises ``lr_link_up``. The flush, one register
       behind the sampled link-up, clears the credit count in the cycle that
       counts the credit, so the credit is lost. With one slot the store link
       deadlocks.
     - high
     - The credit count clears on the sampled ``lr_link_up``, which is taken
       at the same edge as the credit, and only reads that go take a credit.
     - ``test=link``: the credit in the rise cycle at start-up, after a drop in
       mid-traffic and after drops of one and two cycles
   * - E2
     - An FMA at the sequencer's reach with a late third word, followed by four
       32-element stores with a nonzero offset, might start the fourth store
       past the read table's 40 columns, and might be the input that reaches
       column 35 (mutant quad 21).
     - medium
     - Open. No fault was shown, so nothing was changed. The nearest chain that the cycle model finds starts
       the fourth store 36 cycles after its decision and reads column 29 at
       most, and no legal input found reaches the case as stated.
     - ``test=chaining`` segment 7 (store chain behind a late FMA, checked
       against the model and the assertion ``start_in_reach``)
   * - E3
     - The flush lags the pin by two edges, so after a drop of one or two
       cycles a ``lr_credit`` pulse, a store line or an ``op_ready`` of the
       old epoch reaches a cache that has left its reset. It then counts 129
       or 130 load-return credits for 128 rows, gets a line without a credit,
       or sees an operation accepted that the flush drops.
     - high
     - The edge that samples ``lr_link_up`` low stops ``lr_credit``, the store
       link's output registers and ``op_ready``, through the pin and its
       sampled register together.
     - ``test=link``: drops of one and two cycles during start-up credits,
       while store lines leave and with ``op_valid`` held; the bench's
       link-quiet monitor from the sampling edge
   * - E4
     - An FMA accepted at the edge that samples ``lr_link_up`` low is dropped
       but counted in ``FMAS``.
     - low
     - Stated in the interface's register section. The counters are for
       performance only.
     - none
   * - P1
     - With a clock gate in the memory wrapper, a tree that balances the
       gate's clock pin as a sink puts the memory pins a gate delay (about
       58 ps at SS, 30 ps at FF) behind the registers that feed them, and
       hold fails at all 80 memory inputs by about 57 ps at FF. A tap stage
       left as it was would reconnect the memory pins to the ungated tap and
       leave the gates without load.
     - high
     - The gates are placed beside the memory's clock pins and kept off the
       tree. Each memory's tap drives both gates and is aimed at the lead
       plus the gate's delay. The stage fails on a memory clock pin not
       driven by its own gate alone, or on a gate that drives nothing.
     - The clock tree stage's lead at every ``rclk`` and ``wclk``; the memory
       clocks rows of the flat timing check at SS and FF (lead, hold at the
       memory inputs); hold at FF in the sign-off runs; the power goals,
       which a bypassed gate would miss
   * - P2
     - The load-return buffer's ``line_write`` and the store buffer's write
       enable also reach their gates through logic, not only the two read
       enables, and their setup at the gate is about 60 ps tighter than at
       the memory pin.
     - low
     - The specification lists all four strip enables.
     - Setup at SS at the clock-gating check of each group of the strip's
       16 gates (flat timing's memory clocks table)
   * - P3
     - After the fold, ``lr_link_up`` reaches the store link's output
       registers, the load-return credit and ``op_ready`` through
       ``link_stays``, while the specification said that every port but
       three AHB inputs is registered directly.
     - low
     - ``lr_link_up`` joins the ports that are not registered directly,
       within its 680 ps input budget.
     - The read-back's worst ``lr_`` setup at SS against its 530 ps room; the
       plan's timing budgets
   * - F1
     - ``CTRL`` = 0 and the bus idle. ``vrst_n`` falls, a word write of
       ``CTRL`` = 1 ends its address phase 1.25 ns later and ``vrst_n`` rises
       0.45 ns after that. The slave launches the request before
       ``domain_up`` shows the reset, the ``vclk`` side leaves reset and takes
       it, and the slave answers ERROR. ``CTRL`` then reads 1. A write right
       behind another access and cut by ``vrst_n`` does the same.
     - high
     - The ``vclk`` side comes out of reset only once the ``hclk`` side has
       reported, through a synchronizer of its own, that it has seen the
       reset and holds no request. The slave launches only after
       ``domain_up`` has been high for six ``hclk`` cycles.
     - Register block unit testbench, ``CTRL`` writes across short
       ``vrst_n`` pulses and cut behind another access, in every run (with
       and without late synchronizer resolution, and at a ``vclk`` of
       2.6 ns)
   * - F2
     - A 32-element load whose rows the cache holds back waits alone in the
       second issue stage, and ``STALLS`` stays 0. A store waiting alone for
       store buffer rows does the same.
     - low
     - The stall event counts an operation held in either issue stage.
     - Sequencer unit testbench runs ``held=load`` and ``held=store``; the
       quad bench's ``STALLS`` checks

3 Checked and found sound
=========================

The following points were worked through and needed no change: the bank
mapping is a bijection onto 128 rows, the slot scheme gives equal latency in
every lane, the far path from a strip station to lane 3 (about 250 um) fits
one cycle at SS, M6 has about twice the tracks that cross the bank columns,
edge pins use under a third of the M4 tracks, four FMA stages fit 1.25 ns at
SS, the memory clock offset leaves positive hold at FF, and the command word is
about 180 to 200 bits.
