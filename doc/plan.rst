.. ----------------------------------------------------------------------------
.. plan.rst  Specification and implementation plan of the lane quad
.. ----------------------------------------------------------------------------

=====================================================
Mizzle-VPU lane quad: specification and plan
=====================================================

1 Design
========

The lane quad is one eighth of a core's vector unit. It contains four vector
lanes and a strip with the operation sequencer, the load and store data path
and the AHB-Lite block. The chip has 16 cores of eight quads each, so the die
carries 128 quads. The quad is implemented in ASAP7 at 800 MHz (SS, 0.63 V,
100 C).

Each lane holds eight elements of every one of the 256 physical vector
registers (256 x 8 x 32 bits = 8 KB) in eight two-port memory banks, and
executes the same command stream on its own elements. The four lanes are
therefore one hardened partition (``vpu_lane``) placed four times as
``u_lane0`` (west) to ``u_lane3`` (east). Each lane has ``FMA_PIPES`` FMA pipes
(3 planned, 2 accepted), so the quad computes 4 x ``FMA_PIPES`` FP32 FMAs per
cycle at best and sustains at least 4 x ``FMA_PIPES`` - 1.

The ports, operations and registers are specified in the interface document.

2 Names
=======

The names below are used by the constraints, the sign-off configuration and
the bus plan.

===========================  ================================================
Item                         Name
===========================  ================================================
Top level                    ``vpu_quad``, sign-off name ``quad``
Partition                    ``vpu_lane``, sign-off name ``lane``
Lane instances               ``u_lane0`` (west) to ``u_lane3`` (east)
Clocks                       ``vclk`` (1.25 ns), ``hclk`` (2.0 ns)
Modes                        ``func``, ``shift``
Resets                       ``vrst_n``, ``hrst_n``
Memory wrapper               ``vpu_sram_2p128x64``
Clock gate wrapper           ``vpu_clock_gate``
Synchronizer wrapper         ``vpu_sync``
===========================  ================================================

3 Registers, elements and banks
===============================

A register holds 32 elements. Lane ``i`` holds elements ``8w + 2i`` and
``8w + 2i + 1`` of every register in its word ``w`` (``w`` = 0 to 3), so one
256-bit line of 8 elements feeds all four lanes with two elements each.

Register ``r``, word ``w`` is held in bank ``(r + 2w) mod 8`` at row
``4 (r div 8) + w``. The mapping is a bijection onto the 8 x 128 words of a
lane. The four words of one register lie in four banks of the same parity, and
two registers equal modulo 8 share a bank for every word.

4 Lane
======

4.1 Units
---------

The lane contains the units listed below.

=====================  =============================================================  =========
Unit                   Function                                                        Cells
=====================  =============================================================  =========
Command decode         command station, bank read addresses, clock-gate enables        1,200
Read crossbar          8 banks to 10 operand buffers: nine of four 64-bit words, the   7,000
                       store buffer of two sets of four words, read selects
FMA pipes              ``FMA_PIPES`` pipes of 4 stages, forwarding to every input      19,500
Write path             result pairing, bank write registers, 4-to-1 write select      2,500
Ports, feedthroughs    load and store stations, feedthrough repeaters                  1,700
=====================  =============================================================  =========

4.2 Command word
----------------

The strip sends one command word per cycle, identical for all lanes, on
``cmd_in``. The lane registers it in its command station and acts on it in the
following cycle, called the command cycle ``c`` below. The lane holds no
scheduling state: every read, buffer capture, pipe start and load write is
commanded, and only the pipes' own results follow from their start commands.
The fields are defined by ``cmd_t`` in the RTL package, with the bit counts
below at three pipes.

======================  ====  ========================================================================
Field                   Bits  Action in command cycle ``c``
======================  ====  ========================================================================
``rd_en[b]``            8     bank ``b`` captures read row ``rd_row[b]`` at the end of ``c``. Its data is
                              on the bank's output in cycle ``c + 1``
``rd_row[b]``           56    row of each bank read
``obuf[k].en``          10    operand buffer ``k`` captures a value at the end of ``c``
``obuf[k].src``         40    0 to 7: the whole 64-bit output of bank ``src`` in cycle ``c``. 8 + ``q``:
                              the 32-bit result register of pipe ``q`` in cycle ``c``, written into
                              half ``half`` (FMA buffers only)
``obuf[k].word``        30    word of the buffer that is written, ``{set, word}`` in the store buffer
``obuf[k].half``        10    element half of the word for a forwarded result
``pipe[p].valid``       3     pipe ``p`` starts one element in ``c``
``pipe[p].elem``        9     element index ``j`` (0 to 7) of the lane's eight. The operands are
                              element ``j`` (word ``j[2:1]``, half ``j[0]``) of the pipe's three
                              buffers
``pipe[p].bf16``        3     packed BF16 form
``pipe[p].round_zero``  3     round toward zero
``pipe[p].neg_prod``    3     negate the product
``pipe[p].neg_add``     3     negate the addend
``pipe[p].slip``        6     cycles (0 to 2) that the word completed by this element waits for its
                              bank write, in the command of an odd element
``pipe[p].dest``        24    destination register
``ld_en``               1     the lane load station holds word ``ld_word`` of register ``ld_dest`` in
                              ``c``
``ld_dest``             8     destination register of the load word
``ld_word``             2     word index of the load word
``st_en``               1     the lane store station captures word ``st_word`` of the store buffer at
                              the end of ``c``
``st_word``             3     ``{set, word}`` of the store buffer
======================  ====  ========================================================================

The command word is 223 bits wide. Operand buffers ``3p``, ``3p + 1`` and
``3p + 2`` feed inputs a, b and c of pipe ``p``, and the last buffer
(``OBUF_STORE``) feeds the store station. Each buffer captures at most one
value a cycle, and the lane asserts it.

4.3 Pipe timing
---------------

An element started in cycle ``t`` is in the pipe's result register in cycle
``t + 4``. A pipe completes a word when the element with ``j[0]`` = 1 is in its
result register, with the previous element held in a pairing register. The
word is captured by the bank write register of bank ``(dest + 2w) mod 8`` at
the end of that cycle, or ``d`` cycles later (``d`` = 0 to 2, the command's
slip), in which case it waits in the pipe's delay registers (``w`` =
``j[2:1]``, row ``4 (dest div 8) + w``). The bank captures the write one edge
after its write register. A load word in the lane load station in cycle ``c``
is captured by the bank write register at the end of ``c`` in the same way.

For an operation started on a pipe at cycle ``S`` (element ``j`` in cycle
``S + j``), the resulting times are listed below.

===========================================  =========================
Event                                        Edge
===========================================  =========================
element ``j`` in the result register          ``S + j + 4``
word ``w`` in the bank write register         ``S + 2w + 6 + d``
word ``w`` written into the bank              ``S + 2w + 7 + d``
first read that returns word ``w``            read captured at ``S + 2w + 8 + d``
===========================================  =========================

Every operation takes its words in order, word ``w`` in cycles ``S + 2w``
and ``S + 2w + 1``.

A dependent operation can start at ``S + 5`` by forwarding each result element
into its operand buffer, which gives the fixed latency of 5. Forwarding serves
starts from ``S + 5`` to ``S + 8``, and a start at ``S + 9`` or later reads
the banks. The sequencer guarantees that no two writers address one bank write
register in the same cycle, that no buffer word is overwritten before its last
use, and that a read never relies on the old-data behaviour of a word that is
written in the same cycle.

A word is used when the pipe's read select takes it into the first execute
stage, in cycles ``S + 2i`` and ``S + 2i + 1`` for position ``i``, or when the
store station takes it. A bank read captured at edge ``e`` puts its word into
the buffer at the end of cycle ``e``. The read of a word may therefore be
placed at any edge from the cycle in which the previous operation on that
buffer last selects the word to the cycle before the word's own first
selection. For operations that follow back to back on a pipe
this window is 7 cycles.

4.4 Feedthroughs and slots
--------------------------

Each lane bus is a set of slots of 64 bits. A lane uses slot 0 at its west
edge and passes slot ``j + 1`` to slot ``j`` at its east edge, so lane ``k``
receives what the strip sends on slot ``k``, through buffered wires with no
register.

=================  ===========  ====================  =========================
Lane port          Edge         Width                 Function
=================  ===========  ====================  =========================
``cmd_in``         west         223                   command word
``cmd_out``        east         223                   ``cmd_in``, buffered
``ld_in``          west         256 (slots 0 to 3)    load data, slot 0 is used
``ld_out``         east         192 (slots 0 to 2)    ``ld_in`` slots 1 to 3
``st_out``         west         256 (slots 0 to 3)    slot 0 is the lane store station
``st_in``          east         192 (slots 0 to 2)    passed to ``st_out`` slots 1 to 3
``vclk``           north        1                     clock
``rst_n``          north        1                     synchronized reset from the strip
``scan_en``        north        1                     scan enable, clock gate test enable
``scan_in``        north        3                     scan chain inputs
``scan_out``       north        3                     scan chain outputs
=================  ===========  ====================  =========================

5 Strip
=======

5.1 Units
---------

The strip contains the units listed below.

===================  ==============================================================================  =======
Unit                 Function                                                                         Cells
===================  ==============================================================================  =======
Operation input      ``op_`` register, 4-entry queue with registered ready                           800
Sequencer            scoreboard of 256 registers with chaining, bank reservation table, pipe
                     assignment, command generation                                                  4,000
Load path            load-return buffer control, row valid bits, 256-bit rotator, credit return      2,500
Store path           store merge with strobes, store buffer control, strobe queue, credit counter    3,200
AHB-Lite block       ID, control, status, six counters, handshake synchronizers                       1,500
Stations and ports   slot stations, link registers, port buffers, reset synchronizers                2,000
===================  ==============================================================================  =======

5.2 Issue
---------

Operations issue in order, at most one per cycle, through two issue stages.
Stage 1 checks register order against the operations in flight (a writer
waits for every earlier reader and writer of its register, and any operation
waits one cycle for a producer still in stage 2) and assigns an FMA to a pipe
and a start cycle ``S``. Each pipe holds at most two FMAs, the running one and
one waiting behind it. The start is the earliest of the pipe's free cycle, the
producers' readiness and the issue floor, which is 7 cycles after the stage-1
cycle when the three position-0 words lie in three banks, 8 when two share a
bank and 9 for three. A start more than 11 cycles after the stage-1 cycle
stalls stage 1.

Stage 2 places the FMA's reads in one cycle. Each word is read at the
earliest edge of the last 8 edges of its window (section 4.3) at which its
bank's read port and its buffer's capture port are free, no sooner than 4
cycles after the decision and no sooner than the producer's word is readable.
The words are placed by position, the order of their deadlines, and the
three reads of one position are placed side by side, each seeing the reads of
the positions before it. Only sources equal modulo 8 share a bank at one
position: of two such sources the first takes the earliest free edge and the
second the latest, and of three the third takes the latest but one. The
placement fails where two picks still meet. Each result word is written at the first of the edges
``S + 2i + 6`` to ``S + 2i + 8`` at which its bank's write port is free, and the
delay goes to the lane with the word's odd element (section 4.2). When a
placement fails, the start moves on by 2 cycles and stage 2 tries again in the
next cycle, which widens every window by one cycle.

A store is placed whole in stage 2. It starts at ``T``, the latest of the end of
the store before it, 5 cycles after the decision and the first start at which
each word can be read before the station takes it, and the store station
takes word ``w`` in cycle ``T + w``. The store buffer's two word sets alternate
between stores, so each word's read window reaches back over the store before
it. At most four stores are placed ahead of the station. A store that sends
more lines than words leaves a free station cycle after its last word, in
which the store path writes its extra line.

A load waits at stage 2 while five loads wait for the load path, or while its
first buffer read could not come within 18 cycles of the decision. Six
consecutive first reads are tried at once for free bank write ports. A load also waits
at issue until its rows are valid and the load path is free, and a store until
the store buffer has the rows and strobe entries that section 3.3 of the
interface document asks for. Reservations of store rows and strobe entries
are made at issue and count every store not yet sent.

The sequencer keeps three reservation tables: one read port per bank and
edge, one capture port per operand buffer and edge (forwarded captures
included), and one write port per bank and edge. The cycle model of the
sequencer and banks (``model/cycle_model.py``) and the RTL share this policy
and its values, and the sequencer's unit testbench holds the RTL to the
model's issue cycle for every operation.

5.2.1 Sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~

The throughput figure is taken on a streaming kernel as a compiler schedules
it for this machine, at the stated rate of one 256-bit load and one 256-bit
store a cycle. Iteration ``n`` loads ``x`` and ``y`` from two arrays, computes
``p = a x + y``, ``q = b y + x`` and ``r = p q + c`` with the loop constants
``a``, ``b`` and ``c`` in registers, and stores ``p`` and ``r``. Operations
issue in the order load ``x``, FMA ``p``, load ``y``, FMA ``q``, store ``p``,
FMA ``r``, store ``r``, software-pipelined so that every source was written at
least ``D`` operations earlier. Loads and stores move 32 elements at offset 0
(arrays aligned to a line), so each moves four lines. Destinations come from a
shuffled free list, and a register returns to the end of the list when its
last reader has issued. The cache returns every line ahead of its load and
grants store credit without delay.

``D`` follows from the fixed latencies and the full issue rate of 7
operations in 8 cycles. An FMA that stage 1 takes in cycle ``t`` starts at
``t + 7`` at the earliest, and its last word is readable from its bank at
``S + 14``, that is ``t + 21``. A reader taken in cycle ``t'`` makes its first
bank read at ``t' + 5``, so it finds every word in the bank when
``t' >= t + 16``. A load's last word is readable by ``t + 13``, which is
sooner. Sixteen cycles at the full issue rate are 14 operation slots, so
``D`` = 14.

Two further mixes are reported beside the target and are not held to it: the
kernel at half the link rate (load ``x``, ``p = a x + b``, ``q = p x + c``,
store ``r``, ``r = q p + x``) and the kernel's mix of operations with each
source taken at random from the 4th to the 24th most recent write.

The cycle model gives the figures below on 3,000 iterations (run records r11
and r12). A lost issue slot is a cycle in which the operation at the head of
the queue does not issue, and the FMAs per cycle below the peak of 12 are
shared among the causes in proportion to their slots.

=========================  ===========  ===========  ===============
Cause of a lost slot       Target       Half rate    Short distance
=========================  ===========  ===========  ===============
source not ready           0.00         0.00         0.55
bank read                  0.06         0.01         0.68
buffer port                0.01         0.00         0.12
bank write                 0.00         0.01         0.07
pipe busy                  0.19         0.08         0.93
load line not valid        0.00         0.00         0.00
store buffer full          0.00         0.00         0.00
issue                      0.00         0.00         0.00
load path busy             0.00         0.00         0.30
register order             0.00         0.00         0.00
store order                0.00         0.00         1.17
FMAs per cycle             **11.73**    11.91        8.19
=========================  ===========  ===========  ===============

Load lines not valid and a full store buffer cost nothing because the cache
of these runs is ideal. Pipe busy counts cycles in which both contexts of
every pipe are taken, so the issue has run ahead of the pipes, and its share
is not lost work. In the target run the load path reads 0.98 lines a cycle
and the store path writes 0.98, so the load path is the next limit. Seeds 2
to 5 of the target run give 11.40 to 11.72. The short-distance mix loses most
to sources that are not ready and to stores that wait for them, since a
source 4 operations back is not written yet.

Placing all twelve reads one after another, with four rotations tried at
once, reaches 11.50 without the write delay, but its placement misses the
1.25 ns cycle by about 0.9 ns in synthesis (run record r12). A second word set
in the FMA buffers, a separate in-order queue for loads and stores, and a
placement spread over two cycles were modelled and not built (run records r11
and r12).

5.3 Load path
-------------

The load path reads one line per cycle from the four load-return memories
(memory ``m`` holds elements ``2m`` and ``2m + 1`` of a line, all four at the
same row). The first line is held in the buffer data register, and every later
line goes from the memories straight into the rotator register together with
the line before it, so word ``w`` is built from lines ``w`` and ``w + 1`` at any
offset without reading one memory twice. Elements at or beyond the count are
set to zero in the rotator register.

=================================================  ===============
Stage                                              Edge
=================================================  ===============
first buffer read (row ``tag``)                    ``B``
buffer data register holds line 0                   ``B + 1``
rotator register holds word 0                      ``B + 2``
strip load slot station                            ``B + 3``
lane load station                                  ``B + 4``
bank write register                                ``B + 5``
bank write                                         ``B + 6``
=================================================  ===============

Word ``w`` follows one edge after word ``w - 1``. The bound of 7 counts the
seven stages from the first buffer read to the bank write.

5.4 Store path
--------------

A store's words leave the banks through the store operand buffer. A store
that sends more lines than words writes its extra line in the cycle after its
last word, so the sequencer places no store word in that cycle. The strip
merges the four lanes' 64-bit words into lines, shifts them by the store's
offset with a merge register that carries the part of a word that belongs to
the next line, and writes each complete line into the store buffer with its
row flags (partial, last). A partial line's element strobes wait in the strobe
queue. Lines are sent in order while credits are held.

=================================================  ===============
Stage                                              Edge
=================================================  ===============
bank read                                          ``R``
store operand buffer                               ``R + 1``
lane store station                                 ``R + 2``
strip store slot station                           ``R + 3``
merge register                                     ``R + 4``
store buffer write                                 ``R + 5``
store buffer read (credit held, link idle)         ``R + 6``
``st_valid``, ``st_data`` at the port register      ``R + 7``
=================================================  ===============

6 Fixed latencies
=================

The fixed latencies are upper bounds without contention, equal in every lane
because the lane buses have no stations between lanes. A latency counts the
cycles from the edge of the first event to the edge of the second, and the
stages below are the registers that the path passes, the first event's own
register included, so the cycles are one fewer than the stages listed.

==============================================  ======  ====================================================================
Latency                                         Bound   Stages
==============================================  ======  ====================================================================
issue to first bank read                        5       op register, two issue stages, strip command station, lane
                                                        command station, bank read address into the memory
bank read through the crossbar to an operand    1       memory read, crossbar, operand buffer
register
dependent FMA with forwarding                   5       operand buffer, four execute stages (the last is the result
                                                        register), the dependent operation's operand buffer
load-buffer read to bank write                  7       buffer read, data register, rotator register, strip slot station,
                                                        lane load station, bank write register, bank write
bank read to store-buffer write                 6       bank read, store operand buffer, lane store station, strip slot
                                                        station, merge register, store buffer write
==============================================  ======  ====================================================================

7 Memories
==========

All 40 memories are the kit's two-port ``fakeregfile_128x64`` (8.36 x 33.6 um,
every pin on one edge on M4, typical timing view only, 218 ps read, 50 ps
setup and hold) behind the wrapper ``vpu_sram_2p128x64``. The write mask is
tied high. The project's own model of the macro uses the LEF's pins. A read
and a write of one word at the same edge return the old word, and the
sequencer never lets a read depend on it.

The macro's model charges 1.345 pJ on every edge of either clock, whether or
not the port is enabled. The wrapper therefore clocks the read port through a
``vpu_clock_gate`` enabled by ``rd_en`` and the write port through one
enabled by ``wr_en``, so that a port is clocked only in the cycles in which it
is used. While its read clock is off, a memory holds its read data, as it
does for an edge with ``ren_in`` low, so no reader sees a change. The gates'
test enables are tied low, because no memory is in a scan chain. While
``scan_en`` is high the gates follow the enables as in functional mode, and
the enables' registers shift, so a memory may be read or written during
shift and its contents are undefined after it, as they were with ungated
clocks. The shift mode times the gates' enables at 100 MHz.

A lane's enables are registers (``read_enable``, ``write_enable``). The
strip's four reach their gates through logic: ``read_en`` and ``line_write``
of the load path, and ``read_go`` and the store buffer's write enable of the
store path. Each enable must now arrive before the gate's clock edge, which
comes a gate delay before the memory's own edge, so these paths end at the
gate's clock-gating check as well as at the memory pin.

The memories are used as listed below.

====================  ==========  ===========================================================
Memory                Count       Organization
====================  ==========  ===========================================================
Register banks        8 per lane  128 words x 64 bits, two elements of one register per word
Load-return buffer    4, strip    128 lines x 256 bits, memory ``m`` holds elements ``2m``,
                                  ``2m + 1``, written at row ``lr_tag``
Store buffer          4, strip    128 lines x 256 bits, written and drained in order. A flag
                                  per row marks a partial line, and partial lines' element
                                  strobes wait in a 16-entry queue in drain order
====================  ==========  ===========================================================

8 Bus plan
==========

Every bus to a far lane passes through the nearer lanes, in slots as section
4.4 describes. Feedthroughs are buffered wires with no register, so all lanes
see equal latency. A lane's west pins for slot ``j`` and its east pins for slot
``j`` stand at the same height and layer (M4 and M6), so the top's channel
wires are straight. Unused slot inputs (slot 3 of lanes 1 to 3 and the store
inputs of lane 3) are tied at the top.

The buses crossing a partition boundary are listed below with their worst
slack from flat timing of the routed quad with each lane's netlist and
extracted parasitics (own flat timing check of release run r30, on the
netlists and parasitics of its sign-off runs of both levels), setup at SS
and hold at FF in functional mode, the worst over the four lanes. A row
counts only the paths through that bus's pins. The worst of all paths,
+27.8 ps setup at SS and +7.9 ps hold at FF, lies on paths that cross no
partition boundary.

=========  ===================  =====  ======  =============  =======================  =========  ========
Bus        Direction            Width  Layers  Stations       Feedthrough slots        Setup, ps  Hold, ps
=========  ===================  =====  ======  =============  =======================  =========  ========
``cmd_``   strip to every lane  223    M4, M6  strip, lane    whole word, every lane   +330.6     +63.1
``ld_``    strip to lanes       256    M4, M6  strip, lane    lane 0 slots 1 to 3,     +427.8     +59.0
                                                              lane 1 slots 2 to 3,
                                                              lane 2 slot 3
``st_``    lanes to strip       256    M4, M6  lane, strip    as ``ld_``, westward     +514.9     +62.6
``scan_``  north channel        7      M5      none           none                     +223.6     +50.0
``rst_n``  strip to lanes       1      M5      one a lane     none                     +757.3     +76.3
``vclk``   north channel        1      M5      none           none                     ..         ..
=========  ===================  =====  ======  =============  =======================  =========  ========

About 735 bits enter lane 0 on its west edge at three pipes.

8.1 Partition port budgets
--------------------------

One set of lane port budgets must hold in all four positions, so it is
derived for lane 3, which sees the longest path. With an input delay ``I`` and
an output delay ``O`` on every lane bus port, a lane must pass a feedthrough
within ``f = 1250 - 40 - I - O`` ps. The path from a strip station to lane 3's
station crosses three feedthroughs and four channels (about 10 ps each), after
about 80 ps of clock-to-output and strip wiring:

``80 + 3 (f + 10) + (1210 - I) <= 1210``

The lanes are about 92 um wide at three pipes, and a feedthrough of that
length on M4 or M6 with two repeaters takes about 140 ps at SS after
placement. With ``I`` = 600 ps and ``O`` = 450 ps, ``f`` is 160 ps, and the far
path reaches lane 3's input after 590 ps, within its input budget, so every
position meets the period when every lane meets its budgets. The
same sum holds westward for the store slots. A lane's input registers then
have 610 ps from the pin and its output registers 760 ps to the pin, far
more than their paths need.

=========================================  ==========  ==========
Lane port                                  Input, ps   Output, ps
=========================================  ==========  ==========
``cmd_in``, ``ld_in``, ``st_in``           600         ..
``cmd_out``, ``ld_out``, ``st_out``        ..          450
``rst_n``, ``scan_in``                     600         ..
``scan_out``                               ..          450
=========================================  ==========  ==========

9 Floorplan
===========

The quad is a rectangle with the strip at its west end and the four lanes in a
row east of it, all in orientation R0. The height is fixed by the bank columns
(four memories of 33.6 um each and their halos) and the width of each
partition follows from its synthesized area (section 9.1). The mirrored bank
column stands 24 nm (half an M5 pitch) east of its grid position, because the
router's vias onto the pins of mirrored memories otherwise break M4 spacing to
the memory's own supply ends. The top's M5 and M6 straps stop 1.08 um short of
every lane.

The regions below make up the outline.

==================  ================  ==========================================================
Region              Size, um          Contents, west to east
==================  ================  ==========================================================
Lane                92.88 x 140.40    interface band (stations, feedthrough buffers), bank column
                                      W (banks 0 to 3, mirrored, pins east), centre (crossbar,
                                      operand buffers, write path, FMA pipes stacked north to
                                      south), bank column E (banks 4 to 7, pins west), east band
                                      of feedthrough buffers
Strip               109.08 x 140.40   west band (link registers, port buffers), load-return
                                      buffer column (pins west), store buffer column (pins east),
                                      east band (rotator, merge, sequencer, AHB block, stations)
Channels            6.048 wide        straight lane-to-lane wires, tie cells, M7 straps
North channel       8.10 tall         clock spine, scan stitching, no strip logic east of the strip
                                      (a soft blockage keeps global placement out)
East channel        3.24 wide         tie cells of lane 3's unused store inputs
Quad                508.57 x 149.04   all lanes in R0
==================  ================  ==========================================================

``op_`` and ``ahb_`` pins are on the quad's north edge, ``lr_`` and ``st_`` on
its west edge. The lanes' ``vclk``, ``rst_n``, ``scan_en`` and scan pins are on
their north edges. Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9
carry only power.

9.1 Outline at RTL freeze
-------------------------

The outline is derived from the synthesis of the RTL at SS (29,406 cells in
the lane, 40,569 in the top besides the lanes, run record r13) at a starting
utilization of 56% per partition. Three RTL changes followed (a reset guard of
the lanes' checks, the sequencer's register shapes and a third scan chain per
lane, run records r14 and r15). The synthesis of the frozen RTL gives 29,417
and 40,573 cells, which leave the outline as it is. The area counts standard
cells and memories, with every flop counted as the scan flop that replaces it.
The width is the area over 0.56 and over the height, rounded up to a step of
1.08 um. Tap cells are left out of the area and give about one more point.

The table gives each partition's derivation.

=========  ================  ===========  =========  ==========  =============  ===========  ===========
Partition  Cells with scan,  Memories,    Total,     Height, um  Width at 56%,  Core width,  Utilization
           um2               um2          um2                    um             um
=========  ================  ===========  =========  ==========  =============  ===========  ===========
Lane       4,897.2           2,247.2      7,144.4    139.32      91.57          91.80        55.9%
Strip      6,297.2           2,247.2      8,544.4    140.40      108.67         109.08       55.8%
=========  ================  ===========  =========  ==========  =============  ===========  ===========

The lane's die adds a margin of 0.54 um on each side to its core. The quad's
core is the strip, four lanes with a 6.048 um channel west of each and the
3.24 um east channel, under the 8.10 um north channel, and its die adds a
margin of 0.27 um on each side. The dies follow.

===========  ===================================================  ===========  ===========  ==============
Level        Core width, um                                       Die width    Die height   Die area, um2
===========  ===================================================  ===========  ===========  ==============
Lane         91.80                                                92.88        140.40       13,040.4
Quad         109.08 + 4 x (6.048 + 92.88) + 3.24 = 508.03          508.57       149.04       75,797.6
===========  ===================================================  ===========  ===========  ==============

At two pipes the dies were 8,946.3 um2 (lane) and 53,423.7 um2 (quad).

10 Clocks, resets and scan
==========================

``vclk`` drives one tree from the strip's north edge. The top's tree reaches
the strip's registers, the strip's memories and the four lane clock pins along
the north channel, balanced against each lane's own insertion delay. Every
memory's clock pins are clocked about 70 ps ahead of the registers that feed
them at SS (``memory_lead``), so that the 50 ps hold is met by skew rather
than delay cells, and the 218 ps read gains the same time. The offset shrinks
to about 40 ps at FF, so it is checked at both corners. ``hclk`` drives only
the AHB block.

Each memory clock pin is behind its port's clock gate, and the lead is
counted at the memory pin, behind the gate. The tree builder would balance
the gates' clock pins as sinks, which puts the memory pins a gate delay
(about 58 ps at SS, 30 ps at FF) behind the registers and fails hold at every
memory input. The clock tree stage therefore places the two gates beside the
memory's clock pins and keeps their clock pins off the tree. Once the tree
stands, a tap buffer at the memory drives both gates' clock pins from a tree
buffer aimed at the lead plus the gate's delay, and delay buffers ahead of
the tap trim the lead to within 20 ps. The stage fails if a memory clock pin
is not driven by its own gate alone, or if a clock gate drives nothing. The
hold budget at the memory inputs includes the 5% OCV on the gate's delay,
which no other path shares, about 3 ps at SS and 1.5 ps at FF.

The flat register skew is held at 5% of the period (62.5 ps) across the
strip and the four lanes. The tree builder balances on estimated wires, and
registers on lightly loaded branches far from the strip's rows, such as the
lanes' reset stations, see the routed clock up to 40 ps before the strip's
mean. After the first detailed route, each register more than 15 ps ahead of
the mean gets a delay buffer at its clock pin, and the touched nets are
routed again.

Clock gates are the kit's ICG behind ``vpu_clock_gate``, with ``scan_en`` on
the test enable. They gate each FMA pipe, the operand buffers, the write path,
the rotator and the merge when idle. The 80 memory port gates have their test
enables tied low (section 7).

Each reset is synchronized in its own domain by ``vpu_reset_sync``, whose
output follows the pin directly when ``test_mode`` is high. Every other
register that holds control state (valid bits, pointers, counters, credits,
state machines, configuration) has a synchronous reset, because no scan flop
of the kit has an asynchronous one. Data registers that a reset valid bit
qualifies have no reset, which saves about one gate per bit in 256-bit and
64-bit words. The registers that carry data across the clock domains and the
synchronizers themselves have no reset either, so that no reset logic stands
in a crossing, and the ``lr_link_up`` input register samples the pin through
reset. The ``vclk`` domain's reset reaches each lane through a
reset station of its own, a register that the placement puts in the
channel beside that lane, at its north end. The crossings between ``hclk`` and
``vclk`` are the AHB request and acknowledge, the ``vclk`` side's
``domain_up`` and the ``hclk`` side's ``reset_seen``, each through
``vpu_sync``, and the held register index, write data and read data that
these qualify.

A register access is a four-phase handshake. The ``hclk`` side raises the
request and holds it until the acknowledge rises, and the ``vclk`` side holds
the acknowledge until the request falls. ``domain_up`` is low while the
``vclk`` domain is in reset, and the ``hclk`` side gives up a request that it
sees unanswered while ``domain_up`` is low. The ``hclk`` side raises
``reset_seen`` once it has seen ``domain_up`` low, holds no request and has
waited out its guard, six ``hclk`` cycles after its own reset or after it gave
up a request. The ``vclk`` side raises ``domain_up``, and only then takes
requests, once it sees ``reset_seen`` high and the request low, one ``vclk``
edge after the release at the earliest. A request launched before the reset
has therefore left the crossing before the domain comes up, and is neither
taken nor answered twice after it. The ``hclk`` side launches a request only
after ``domain_up`` has been high for six ``hclk`` cycles, because a
``reset_seen`` of the previous reset can still be crossing when ``vrst_n``
falls again and bring the domain up at once.

Full scan covers every register but the reset synchronizers. Flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. Each chain stays in one clock domain with at most
3,000 flops. Each lane has three chains (6,294 flops, 2,098 a chain; two
chains would hold 3,147), the strip three on ``vclk`` and one on
``hclk``, and the lane chains reach the quad's ``scan_`` ports on the strip's
north edge through the north channel.

11 Power
========

The lane grid has M1 and M2 follow-pins, M5 straps every 2.7 um and M6 straps
every 5.4 um with its pins on M6, and the memories join it from M4 through
macro grids. The top has the same M5 and M6 straps over the strip, adds M7
straps of 0.544 um every 2.7 um over the whole quad, joining the lanes' M6
pins, and an M8 and M9 mesh of 2 um straps every 10 um. M7 takes no wider
strap, since the kit allows M7 widths up to 0.544 um only (rule M7.W.2). The quad is fed from a bump
array at 50 um pitch for each rail, with 16 um pads. Every bump row holds
both rails, each VSS bump 26.4 um east of a VDD bump and one more VSS bump
at the west edge, and every bump is centred on one of its rail's M9 straps. The analysis sources each rail at
five points on that strap across the pad's footprint
(``signoff/quad_power.toml``, written by ``scripts/bump_sources.py`` from the
final DEF). Each memory is counted at the power of the kit's Liberty model
at the workload with an estimated 1.5 mW added. The model's power follows
the port clocks, so with gated ports a memory's power follows its activity:
a lane's bank is read in about 69% of the workload's cycles and written in
about 31%, and the strip's buffers in about 95%.

The drop analysis feeds each lane at the middle of its M6 pins, so a lane's
90 mA rise to M7 along one vertical line, and the rail whose bump column
stands nearer that line drops less. The VDD columns stand at x 25.87 um and
every 50 um, over the memory columns of the west band, and the VSS columns at
x 2.27 um and every 50 um. A lane's middle is then 14 to 17 um from a VDD
column and 6 to 10 um from a VSS column. With the first VDD column on the
first VDD strap (x 5.87 um), VDD stood within 6 um of every lane's middle and
VSS 20 to 24 um away, and the drop read 1.44% on VDD and 2.43% on VSS.

The first grids had M5 straps every 5.4 um and, at the top, M8 and M9 straps
every 25 um with VSS bumps in two rows only. The lane then dropped 0.70% and
the top 4.4% on VDD and 7.6% on VSS, worst at memories, where the supply
reaches the cells through the M5 straps over them. The run records give the
figures after the change.

The static drop limit of 3% per rail is shared as 2.5% for the top (bump to
lane pin) and 0.5% for the lane (lane pin to cell), because the drops of the
two levels add and a lane fed over all its M6 pins drops about 0.2 to 0.3%.

12 Timing budgets
=================

Setup uncertainty is 40 ps on ``vclk`` and 60 ps on ``hclk``, and hold
uncertainty 10 ps. Derates are 5% on cells and nets and 10% on the memories,
which have a typical view only. The quad's port delays are 625 ps for ``op_``,
800 ps for ``ahb_`` and 680 ps for ``lr_`` and ``st_``, and every such port is
registered directly except the AHB select, transfer and ready inputs (interface
document, section 7.3) and ``lr_link_up``. The link input also reaches the
link output registers, the load-return credit and ``op_ready`` through one AND
gate with its own sampled copy (interface document, section 4), within the
same 680 ps input budget. Synthesis uses LVT and RVT, and SLVT only where a path
needs it, at most 35% of cells per level. Long paths are fixed in the RTL
until placed timing at SS, with scan flops, clock gates, OCV and uncertainty
in, is within 5% of the period (no worse than -62 ps).

13 Size
=======

The lane was planned at about 29,500 cells and the top at 14,000, about
132,000 in all, with ``FMA_PIPES`` set to 2 or 3 to come nearest 30,000 cells
per lane. The first syntheses at SS gave 24,293 cells per lane at three pipes
and 16,818 at two, so three pipes come nearest and ``FMA_PIPES`` is 3. The
sustained target follows as 4 x ``FMA_PIPES`` - 1 = 11 FMAs per cycle.

With whole-slice operand buffers the lane is planned at 28,000 to 32,000
cells. The top came to about 23,000 cells at its first working synthesis,
mainly in the sequencer's tables and the 256-bit registers of the load and
store paths, so its planned size was corrected to 24,000 and the quad to
about 144,000.

The synthesis of the frozen RTL at three pipes with the whole-slice buffers
gives the counts below (run record r15; the first, in r12 and r13, gave
29,406 and 40,569 cells).

========================  ===========  ===========  ============================================
Level                     Planned      Synthesized  Note
========================  ===========  ===========  ============================================
Lane                      30,000       29,417       6,294 registers, 8 memories besides
Top (strip)               24,000       40,573       7,884 registers; 62,896 with the first
                                                    sequencer, whose placement missed the clock
Quad                      144,000      158,241      top plus four lanes
========================  ===========  ===========  ============================================

The strip is larger than planned because the sequencer's three reservation
tables cover 30 to 40 edges each, its stage-2 placement is built as one-hot
and thermometer logic to meet the cycle, and each pipe's context holds the
windows of four words of three sources. Without the placement logic the strip
was 31,287 cells. The lane meets its plan.

14 Verification
===============

A Python reference model (bit-exact arithmetic and the quad's architectural
behaviour) and a cycle model of the sequencer and banks come before the RTL of
the units they cover. The self-checking top-level testbench is written from
this specification by another author than the RTL's and runs at most twelve
runs, listed in the testbench's own description. The lane is tested there
where it stands, in all four copies.

The lane's own testbench drives one lane at its ports. Four of its runs send
command words that follow section 4.2 but that the sequencer never sends
(idle gaps between elements, words out of order, reset pulses with work in
flight), and check every store word and feedthrough against the bench's own
model of the lane. Its workload run replays the inputs of lane 0 in the
top-level testbench's workload run, cycle by cycle, and compares every
feedthrough and every known word of the store station with the recorded
ones. The trace is recorded by a wrapper of the top-level testbench and
converted by a generator, both committed with it, and a check regenerates it
and compares it with the committed files. The lane's power activity is taken
from this run, over the same target kernel as at the quad.

Sign-off runs ``lane`` and then ``quad`` in both modes at SS and FF. Flat
timing across both levels, the scan shift simulation, the four-state reset
simulation and the targets that the sign-off command does not measure are the
project's own scripts.
