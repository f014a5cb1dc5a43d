.. ----------------------------------------------------------------------------
.. interface.rst  Ports, operations, links and registers of the lane quad
.. ----------------------------------------------------------------------------

=====================================
Mizzle-VPU lane quad: interface
=====================================

1 Overview
==========

The lane quad (``vpu_quad``) executes a stream of decoded, renamed vector
operations on 256 physical vector registers of 32 elements each. Every element
is 32 bits wide and holds either one FP32 value or two packed BF16 values.
Operations enter on the north edge, load data arrives on the west load-return
link and store data leaves on the west store link. An AHB-Lite slave on the
north edge holds an identification register, control, status and six event
counters.

All times in this document are counted in ``vclk`` edges unless stated. An
event "at edge N" is sampled by the receiving register at that rising edge.

2 Ports of the quad
===================

The quad has the following ports. Inputs and outputs on ``vclk`` are
registered directly at the boundary, except where sections 4 and 7.3 say
otherwise.

===================  =====  =====  ======  ================================================
Port                 Dir    Width  Clock   Function
===================  =====  =====  ======  ================================================
``vclk``             in     1      ..      vector clock, 1.25 ns
``hclk``             in     1      ..      AHB-Lite fabric clock, 2.0 ns, asynchronous
``vrst_n``           in     1      async   ``vclk`` domain reset, active low
``hrst_n``           in     1      async   ``hclk`` domain reset, active low
``op_valid``         in     1      vclk    an operation is offered
``op_data``          in     96     vclk    operation word (section 3)
``op_ready``         out    1      vclk    the quad accepts an operation this cycle
``lr_link_up``       in     1      vclk    the cache's side of both links is out of reset
``lr_valid``         in     1      vclk    a load-return line is delivered
``lr_tag``           in     7      vclk    load-return buffer row of the line
``lr_data``          in     256    vclk    line data, element 0 in bits 31:0
``lr_credit``        out    1      vclk    one load-return row is free (one credit)
``st_link_up``       out    1      vclk    the quad's side of both links is out of reset
``st_valid``         out    1      vclk    a store line is sent
``st_data``          out    256    vclk    line data, element 0 in bits 31:0
``st_strb``          out    32     vclk    byte strobes, bit k for byte k of ``st_data``
``st_last``          out    1      vclk    last line of one store operation
``st_credit``        in     1      vclk    the cache grants one store line (one credit)
``ahb_hsel``         in     1      hclk    AHB-Lite slave select
``ahb_haddr``        in     12     hclk    byte address
``ahb_htrans``       in     2      hclk    transfer type
``ahb_hwrite``       in     1      hclk    write
``ahb_hsize``        in     3      hclk    transfer size
``ahb_hwdata``       in     32     hclk    write data
``ahb_hready``       in     1      hclk    the previous transfer has ended
``ahb_hreadyout``    out    1      hclk    this slave ends the transfer
``ahb_hresp``        out    1      hclk    ERROR response
``ahb_hrdata``       out    32     hclk    read data
``scan_en``          in     1      ..      scan shift enable
``test_mode``        in     1      ..      test mode, bypasses the reset synchronizers
``scan_in``          in     16     ..      scan chain inputs
``scan_out``         out    16     ..      scan chain outputs
===================  =====  =====  ======  ================================================

``scan_en`` and ``test_mode`` must be low in functional operation.

3 Operation word
================

An operation is transferred when ``op_valid`` and ``op_ready`` are both high at
a ``vclk`` edge. ``op_ready`` comes from a register and does not depend on
``op_valid`` in the same cycle. The quad queues up to four accepted
operations. An operation leaves the queue when it enters the second issue
stage (plan, section 5.2), so one more can wait there (a load for its rows, a
store for store buffer rows), and a no-operation code leaves the queue as
soon as it is the oldest. ``op_ready`` is high in a cycle when the queue held
fewer than four operations at the edge before and that edge did not fill its
last free entry, so an operation that leaves the queue frees an entry for a
transfer two edges later. Operations execute in the order they are accepted,
and every operation behaves as if the previous one had completed.
The fields of ``op_data`` are listed below.

========  ==============  ==========================================================
Bits      Field           Meaning
========  ==============  ==========================================================
95:92     ``opcode``      0 no operation, 1 FMA (FP32), 2 FMA (packed BF16),
                          3 load, 4 store. Other codes are accepted as no operation
91:84     ``dest``        destination register of an FMA or a load
83:76     ``src_a``       first factor of an FMA, source register of a store
75:68     ``src_b``       second factor of an FMA
67:60     ``src_c``       addend of an FMA
59:54     ``count``       element count of a load or store, 0 to 32 (above 32 means 32)
53:51     ``offset``      element offset within the first line of a load or store
50:44     ``tag``         load-return row of the first line of a load
43        ``neg_prod``    FMA: negate the product
42        ``neg_add``     FMA: negate the addend
41        ``round_zero``  FMA: round toward zero instead of to nearest even
40:0      reserved        ignored
========  ==============  ==========================================================

3.1 FMA
-------

Every element ``e`` (0 to 31) of ``dest`` becomes
``(neg_prod ? -1 : 1) * src_a[e] * src_b[e] + (neg_add ? -1 : 1) * src_c[e]``,
computed as below. The count and offset fields are ignored and all 32 elements
are written.

* The exact value is rounded once, to nearest even or toward zero.
* Subnormal inputs are replaced by a zero of the same sign.
* The rounded value is computed with an unbounded exponent. If its magnitude is
  below the smallest normal number (2^-126), the result is a zero with the sign
  of the exact result.
* On overflow the result is infinity when rounding to nearest, and the largest
  finite value when rounding toward zero, with the sign of the result.
* When the exact result is zero, its sign is negative only if the product and
  the addend are both negative zeros (after the negation fields).
* A NaN input, infinity times zero, or the sum of infinities of opposite sign
  gives the canonical quiet NaN (``0x7FC00000``, or ``0x7FC0`` in each BF16 half).

In the packed BF16 form (opcode 2) each element holds two independent BF16
values in bits 31:16 and 15:0. Each half is computed by the same rules with an
8-bit significand.

3.2 Load
--------

A load takes its elements from a stream of load-return lines: rows ``tag``,
``tag`` + 1 and so on (modulo 128), each line holding 8 elements. Element ``e``
of ``dest`` becomes stream element ``offset + e`` when ``e < count``, and zero
otherwise. The load uses ``ceil((offset + count) / 8)`` rows, none for a count
of zero. It waits at issue until every row it uses holds a valid line, and each
of those rows is freed after the load has read it, which returns one credit
each. Two loads must not share a row.

3.3 Store
---------

A store sends elements 0 to ``count`` - 1 of ``src_a`` as a stream starting at
element ``offset`` of its first line. It sends ``ceil((offset + count) / 8)``
lines, none for a count of zero, in order, and marks the final one with
``st_last``. Strobes are high only for the bytes of stored elements, so the
first line of a store with a nonzero offset and the last line of a store whose
end is not a multiple of 8 elements are partial lines. Stores leave the quad in
the order they were accepted.

A store waits at issue until the store buffer has a free row for every line it
sends and the strobe queue has a free entry for every partial line it sends,
counting rows and entries already reserved by earlier stores that have not yet
been sent. The store buffer holds 128 lines and the strobe queue 16 entries.

3.4 Hazards
-----------

Every operation reads its sources as they stand after all earlier operations,
and writes its destination after all earlier operations have read it. The quad
resolves every dependency between registers itself, by waiting at issue or by
forwarding, and no ordering rule is left to the issuing core.

4 Load-return link
==================

The load-return link carries 256-bit lines from the cache to the quad's
load-return buffer. Flow control is by credits: the quad pulses ``lr_credit``
for one cycle for each free row, and the cache may send one line for each
credit received.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
start-up                                the quad returns 128 credits, one a cycle. The first
                                        is pulsed in the cycle that begins two edges after
                                        the release edge (section 6) or after the edge that
                                        samples ``lr_link_up`` high, whichever is later
normal operation                        one credit is returned for each row freed by a load
line for a row that holds a valid line  protocol error: the line is written, the row stays
                                        valid and no credit is returned for it
line received with no credit            ignored; the cache must never send it
outstanding
a line written while a load reads the   the load reads the line as it was before the write
same row in the same cycle
``lr_link_up`` low                      the quad drops every queued operation, its
                                        scoreboard, every load-return row and its store
                                        buffer, and counts zero credits on both links.
                                        ``op_ready`` stays low while ``lr_link_up`` is low.
                                        Each element of a register that an operation
                                        issued before the fall writes holds its old or its
                                        new value
======================================  =====================================================

The edge that samples ``lr_link_up`` low ends both links at once, for a drop
of any length, one cycle included. After that edge the quad pulses no
``lr_credit``, sends no store line and holds ``op_ready`` low, and an
operation accepted at that edge is dropped with the queue. When
``lr_link_up`` rises again the quad returns 128 credits as at start-up, and
none before them. ``op_ready`` can first be high in the cycle that begins one
edge after the edge that samples ``lr_link_up`` high, and section 8's 16
cycles count from that cycle. ``lr_link_up`` is therefore the one ``vclk``
input that also reaches output registers through logic in the cycle in which
it is sampled: it gates ``lr_credit``, ``st_valid``, ``st_strb``, ``st_last`` and
``op_ready``.

The cache must keep the following rules.

* It sends no line before it has a credit, and it uses each credit once.
* It holds at most 255 store credits granted and not yet used by the quad,
  which counts no more.
* When ``st_link_up`` falls, the cache drops every credit it holds and cancels
  every line request still outstanding for the quad before it accepts new
  credits. A line requested before the quad's reset must never arrive after it.
* It keeps ``lr_link_up`` low while its own side is in reset.

5 Store link
============

The store link carries lines from the quad's store buffer to the cache. The
cache pulses ``st_credit`` for one cycle for each line it can accept. The quad
sends a line in a cycle only when it holds an unused credit. While
``st_valid`` is low, ``st_strb`` and ``st_last`` are zero and ``st_data`` is
undefined.

==========================================  ================================================
Case                                        Outcome
==========================================  ================================================
start-up                                    the quad holds zero credits. The cache grants
                                            credits only after it sees ``st_link_up`` high
credits at zero                             complete lines wait in the store buffer. A store
                                            waits at issue once every row is reserved
credit and a complete line                  ``st_valid`` is high at most 3 edges after the
                                            edge that samples the credit
``st_credit`` while ``st_link_up`` is low   ignored
``st_credit`` in the cycle in which         counts. The cache may grant its first credits
``lr_link_up`` rises                        as it leaves its reset
``st_credit`` in the cycle in which         dropped with the link
``lr_link_up`` falls
``lr_link_up`` low                          credits are dropped and buffered lines are lost
==========================================  ================================================

6 Resets
========

Each reset acts on its own domain alone. The reset pins are asynchronous and
are synchronized inside the quad. In test mode (``test_mode`` = 1) the
synchronizers are bypassed.

==================  ==============================================================================
Reset               Effect
==================  ==============================================================================
``vrst_n`` low      clears the operation queue, sequencer, lane control, load-return row valid bits,
                    store buffer state, credit counters, event counters and ``CTRL``. Vector
                    register and buffer memory contents are kept but become undefined.
                    ``op_ready``, ``st_link_up``, ``st_valid`` and ``lr_credit`` are low from the
                    first ``vclk`` edge after the pin falls, and an operation accepted at that
                    edge is dropped with the queue
``hrst_n`` low      returns the AHB-Lite slave to idle. A register access in flight on the
                    ``vclk`` side is completed there and its answer is dropped. Vector operations,
                    links, counters and ``CTRL`` are unaffected
==================  ==============================================================================

Each synchronizer releases its domain on the third edge of its clock after
the reset pin rises, called the release edge. ``op_ready`` can first be high
in the cycle that begins one edge after the ``vclk`` release edge, with
``lr_link_up`` high. An AHB transfer whose address phase ends at or before
the ``hclk`` release edge is ignored.

7 AHB-Lite slave
================

7.1 Transfers
-------------

The slave accepts single 32-bit transfers (``ahb_hsize`` = 2) at word
addresses. SEQ transfers are served as NONSEQ transfers, and BUSY transfers
as IDLE ones. A transfer of another size or to an unmapped address gets a
two-cycle ERROR response. Writes to read-only registers are ignored with an
OKAY response. ``hclk`` registers answer with no wait state. ``vclk``
registers are reached through a request and acknowledge handshake between the
domains, and the slave inserts wait states until it completes.

The ``vclk`` domain is in reset from the fall of ``vrst_n``. A transfer to a
``vclk`` register whose address phase ends after the fall gets the ERROR
response, after wait states while the ``hclk`` side has not yet seen the
reset. A transfer to a ``vclk`` register still in its wait states when
``vrst_n`` falls ends with ERROR or OKAY, and its read data is undefined. A
write answered ERROR never takes effect.

After its release the ``vclk`` domain takes requests only once the ``hclk``
side has seen the reset and reported it (plan, section 10). The window after
the release is measured from the ``vclk`` release edge to the end of the
access's address phase. After a ``vrst_n`` low of at least eleven ``hclk``
cycles and two ``vclk`` cycles, an access to a ``vclk`` register whose
address phase ends within one ``vclk`` cycle and three ``hclk`` cycles of the
release edge can get ERROR or OKAY. After a shorter low the window lasts up
to two ``vclk`` cycles and fourteen ``hclk`` cycles. Both figures hold when
``hrst_n`` stays high from the fall of ``vrst_n`` to the end of the window.
Otherwise the window is counted from the later of the two release edges and
lasts up to two ``vclk`` cycles and fourteen ``hclk`` cycles. Outside the
window the answer follows the rules above.

From the first ``hclk`` edge after ``hrst_n`` falls to the ``hclk`` release
edge, the slave accepts no transfer and drives ``ahb_hreadyout`` high,
``ahb_hresp`` low and ``ahb_hrdata`` zero.

7.2 Registers
-------------

The register map is listed below. Counters count while ``CTRL.COUNT_EN`` is 1
and wrap at 2^32. A write of ``CLEAR`` in the same ``vclk`` cycle as an event
leaves the counter at zero.

=======  ===========  =====  ======  =========================================================
Offset   Name         Type   Domain  Contents
=======  ===========  =====  ======  =========================================================
0x000    ``ID``       RO     hclk    0x5651_01NN, NN = number of FMA pipes per lane
0x004    ``CTRL``     RW     vclk    bit 0 ``COUNT_EN`` (reset 0), bit 1 ``CLEAR`` (write 1 to
                                     clear every counter, reads 0)
0x008    ``STATUS``   RO     vclk    link state, idle, protocol error and store credits
0x010    ``CYCLES``   RO     vclk    ``vclk`` cycles
0x014    ``OPS``      RO     vclk    operations accepted
0x018    ``FMAS``     RO     vclk    FMA operations issued
0x01C    ``LDLINES``  RO     vclk    load-return lines received
0x020    ``STLINES``  RO     vclk    store lines sent
0x024    ``STALLS``   RO     vclk    cycles in which an operation is held in either issue
                                     stage (plan, section 5.2), whatever it waits for
=======  ===========  =====  ======  =========================================================

The fields of ``STATUS`` are listed below.

=====  ===================================================================
Bits   Contents
=====  ===================================================================
0      ``lr_link_up``
1      ``st_link_up``
2      idle, no operation queued or in flight. Lines waiting in the store
       buffer for credits do not count
3      load-return protocol error, a line arrived for a row that held a
       valid line. Cleared by ``vrst_n`` and when ``lr_link_up`` falls
7:4    zero
15:8   store credits held
31:16  zero
=====  ===================================================================

A read of a counter returns its value in the ``vclk`` cycle in which the
request reaches the ``vclk`` domain. ``STATUS`` is sampled in the same
cycle, and bits 15:8 count a store credit from the edge after the one that
samples it until its line is read from the store buffer, one cycle before
``st_valid``. An FMA accepted at the edge that samples ``lr_link_up`` low is
dropped but can still be counted in ``FMAS``.

7.3 Port timing
---------------

The select, transfer, ready, address and size inputs reach the ready and
response registers through logic within the same ``hclk`` cycle, so the slave
can insert its first wait state, or start an ERROR response, in the cycle
after the address phase. The write and write data inputs are registered
directly.

8 Fixed latencies
=================

Each latency below is an upper bound without contention and is equal in every
lane. Waits for register order (an operation whose destination an earlier
operation still writes or reads, plan section 5.2) count as contention. A
bound counts ``vclk`` cycles from the edge of the first event to the edge of
the second, so a bound of 5 from a handshake at edge ``E`` allows the first
bank read to be captured at ``E + 5``. Section 6 of the plan derives each
bound stage by stage.

After a reset, and after ``lr_link_up`` rises again, the sequencer issues
nothing in the 16 cycles that follow the first cycle in which ``op_ready`` can
be high, so that the lane pipes drain. An operation accepted in that time
waits at issue until they end, and the bounds apply from then.

========================================================  =======  ===========================
Latency                                                    Cycles   How the bench sees it
========================================================  =======  ===========================
operation handshake to the first bank read                 5        store timing at the port
load-return buffer read to bank write                      7        load then dependent store
bank read to store buffer write                            6        store timing at the port
dependent FMA with forwarding, element to element          5        chain length difference
bank read through the crossbar to an operand register      1        FMA from registers
store buffer write to ``st_valid`` (credit held)           2        store timing at the port
operation handshake to the first load-return buffer read   5        load then dependent store
========================================================  =======  ===========================
