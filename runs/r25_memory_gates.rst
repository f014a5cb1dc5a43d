..
   ----------------------------------------------------------------------------
   r25_memory_gates.rst  Memory port clock gates at both levels
   ----------------------------------------------------------------------------

==============================================
r25: memory port clock gates at both levels
==============================================

Run r24's power report put 48.1 mW of each lane's 62.9 mW in the memories
(36.1 mW from the kit's model and 12.0 mW added by the limits), because the
model charges 1.345 pJ on every edge of both memory clocks whatever the
enables, and both clocks were tied to ``vclk``. The wrapper
``vpu_sram_2p128x64`` now clocks the read port through a ``vpu_clock_gate``
enabled by ``rd_en`` and the write port through one enabled by ``wr_en``, in
all 40 memories (08817b3). The gates' test enables are tied low, and the plan
(sections 7, 10 and 11) states what they do while ``scan_en`` is high and that
a read port's data holds while its clock is off.

The run was ``make signoff SIGNOFF_FLAGS=--record`` at commit a4a2710, 42.1
minutes on 15 cores, on layouts built at the same commit. Both levels gave
SIGNOFF PASS with the power goals in (lane 28 checks, quad 29), the own checks
passed but the lane workload trace, whose recorder stopped on an empty
``QUAD_DESIGN`` as in r24 and passed once mended (6d58646), and the hand-off
views read back clean.

1 Equivalence
=============

``make memory-gate-proof`` proves the gated wrapper equal to the ungated
one of commit de351f9, with the memory's model read as RTL so that both
sides hold the 8,192 word bits and the read register. The equivalence
checker proved it in 4 s with every register paired and the two ICGs read as
enables of the flops behind them, and found the negative case (the read gate
enabled by ``wr_en``) different in 6 s. Its pass rests on that reading of the
ICG, since with the gates compared as cells it ends undecided (the two
latches have no partner). An open-tool miter (Yosys, ABC) therefore runs both
cases again with the project's latch model of the ICG, every register at zero
on both sides: the proof reduces the miter's output to a constant in 187 s
and the negative case differs at frame 3. The locked bench passed unchanged,
with every bench figure of ``runs/signoff.csv`` equal to r24's.

2 Clock tree
============

With the gates as ordinary sinks, the tree builder would put each memory pin
a gate delay behind the registers that feed it. The clock tree stage now
places both gates beside the memory's clock pins, keeps their clock pins off
the tree, and hangs them on a tap buffer aimed at the lead plus the gate's
delay (17d5019). A stage check fails the run if a memory clock pin is not
driven by its own gate alone or if a gate drives nothing. In the lane the
first try held every memory within 20 ps of the 70 ps lead with no delay
buffer. In the quad it stopped::

   memory tap: u_load_path.g_buffer\[2\].u_buffer.u_macro BUFx8_ASAP7_75t_L and 3 delay buffers, lead 118.0 ps before placement
   Error: cts.tcl, 309 memory taps: 8 memories clocked more than 20 ps from a lead of 70 ps

The strip's memories stand in the west band, where the nearest tree buffers
early enough for the gate's 58 ps are up to 100 ps too early, and three delay
buffers trimmed only about 50 ps. With up to six, the strip's taps take 0 to 5
delay buffers (22 in all) and every memory lies within 20 ps of its lead.

The lead at every ``rclk`` and ``wclk`` behind its gate comes from the flat
timing check on the sign-off netlists and parasitics, which also gives the
gate's delay, the worst hold at the memory's inputs and the setup at the
gate's clock-gating check. Hold includes the 5% derate of the constraints on
the gate's delay, which no other path shares. Setup at the gates is at SS,
hold at FF, in the functional mode (shift mode has more of both):

========================  =====  ===============  ===============  ==========  ==========  =============
Gates                     Count  Lead SS, ps      Lead FF, ps      Gate SS/FF  Hold FF     Enable setup
========================  =====  ===============  ===============  ==========  ==========  =============
Lane banks, read          32     65.6 to 72.8     38.9 to 45.8     58 / 30 ps  +17.2 ps    +734.4 ps
Lane banks, write         32     66.3 to 73.2     39.4 to 45.9     58 / 30 ps  +17.2 ps    +797.3 ps
Load-return, read         4      55.0 to 71.2     48.0 to 53.0     58 / 29 ps  +22.0 ps    +205.6 ps
Load-return, write        4      55.0 to 71.2     48.0 to 53.0     58 / 29 ps  +22.0 ps    +269.6 ps
Store buffer, read        4      48.6 to 79.3     47.6 to 55.7     58 / 30 ps  +23.2 ps    +302.5 ps
Store buffer, write       4      48.6 to 79.2     47.6 to 55.6     58 / 30 ps  +23.2 ps    +333.9 ps
========================  =====  ===============  ===============  ==========  ==========  =============

The strip's four enables come through logic, and their setup at the gates
(205.6 ps at least, on ``read_en`` of the load path) is the tightest of the
80. On the layouts of r24, rebuilt in a scratch folder and timed with the
flow's parasitics, the memories led by 65.8 to 82.9 ps at SS and 37.5 to
53.4 ps at FF, and the worst hold at their inputs was +17.2 ps at FF in the
lanes and +27.9 ps in the strip.

3 Figures
=========

The table compares r24 and r25. Timing is the sign-off command's, setup at
SS and hold at FF, flat timing and skew the own checks'.

================================  ==================  ==================
Figure                            r24, ungated        r25, gated
================================  ==================  ==================
Lane power at the workload        62.9 mW             45.0 mW
Quad power at the workload        320.8 mW            247.6 mW
Lane setup, hold                  +39.3, +7.8 ps      +39.6, +7.9 ps
Quad setup, hold                  +37.7, +10.0 ps     +45.8, +10.6 ps
Flat setup, hold                  +36.9, +7.8 ps      +38.2, +5.5 ps
Flat register skew, SS and FF     63.0, 32.3 ps       34.2, 35.1 ps
Lane drop, VDD and VSS            0.32%, 0.32%        0.21%, 0.23%
Quad drop, VDD and VSS            2.19%, 1.95%        1.57%, 1.53%
Lane cells synthesized, area      29,409, 5,466.6     29,457, 5,492.9
Quad cells synthesized, area      40,827, 7,618.7     40,776, 7,694.3
Quad wire length                  380,651 um          391,684 um
Mutants, lane all and control     100%, 80%           100%, 80%
Mutants, quad all and control     93.3%, 85%          90%, 85%
================================  ==================  ==================

The workload's power by group (``make power-groups``) shows where the saving
lies. Each bank's model power fell from 4.52 to 2.26 mW, and the 16 gates of
a lane draw 0.09 mW. The strip's buffers are read and written in about 95%
of cycles, so they saved 1.5 mW together:

============================  ===========  ===========  ===========  ===========
Group, mW                     Lane, r24    Lane, r25    Quad, r24    Quad, r25
============================  ===========  ===========  ===========  ===========
Memories, kit's model         36.13        18.10        35.85        34.40
Memories, added by limits     12.00        12.00        12.00        12.00
Memory clock gates            ..           0.09         ..           0.17
Other clock gates             0.10         0.10         0.00         0.00
Clock tree                    1.98         1.84         3.25         3.14
Registers                     4.96         4.98         9.41         9.42
Logic                         7.76         7.86         8.60         8.53
Four lanes                    ..           ..           251.66       179.93
Total                         62.91        44.98        320.77       247.60
============================  ===========  ===========  ===========  ===========

No further change entered. Two percent of the quad's power is 5.0 mW, and
no group outside the memories offers that with function and timing kept.
The limits' 1.5 mW a memory (48 mW in the quad) is a fixed estimate. The
lanes' logic (7.9 mW each) is mostly the FMA pipes at work, and their
registers (5.0 mW each) are gated when idle already. The clock trees take
10.5 mW in all and the sequencer's registers 5.0 mW, and a saving of a third
of either would still be under 2%.

4 Mutants
=========

The lane's draw is unchanged. The quad's draw numbers release 1.1's read
table survivor as 22 and has a new one, 18, which holds the read gate's
enable of lane 1's bank 7 at 1. That mutant clocks the read port in every
cycle, as the ungated wrapper did, and changes power only, since the memory
still reads only with ``ren_in`` high. The open-tool miter of section 1
proves the wrapper with that enable tied high equal to the gated wrapper
(41 s). The equivalence checker gives no answer on it, because it refuses a
clock gate with a constant enable (a control hazard). No bench can observe
the mutant.

5 Not run or not checked
========================

The memory gates' timing rests on the memory's typical timing view, so the
lead and the hold at the memory inputs are estimates, as before. The
hold comparison with r24 uses the flow's parasitics for r24 and the sign-off
command's for r25. The drop at other bump phases is run r26.
