..
   ----------------------------------------------------------------------------
   r11_cycle_model.rst  Cycle model at three pipes on the full-rate kernel
   ----------------------------------------------------------------------------

=============================================
r11: cycle model at three pipes, full rate
=============================================

The cycle model was rebuilt for whole-slice operand buffers, read windows
placed at the read select, one capture per buffer and cycle, stores placed
whole with two word sets, and the streaming kernel of the plan (section
5.2.1) at one 256-bit load and one store a cycle with ``D`` = 14. It now
prints every lost issue slot by cause. Each run below is 3,000 iterations
(21,000 operations), seed 1, ``python3 model/cycle_model.py`` with the
options given.

=====  ===========================================================  ===========  =========  ===========
Step   Policy (options against the final defaults)                  Target       Half rate  Short dist.
=====  ===========================================================  ===========  =========  ===========
a      section 12 as first written: reads at the latest free edge,  7.22         9.09       5.95
       retry by 1, no lead, 2 waiting loads (ahead 8, 3 choices),
       2 stores placed ahead, horizon 16
b      a, reads at the earliest free edge                           8.57         11.23      6.47
c      b, retry by 2 and a lead of 1 cycle                          8.69         11.68      6.65
d      c, 4 stores placed ahead, horizon 12                         9.93         11.68      7.71
e      d, 4 waiting loads, ahead 12, 4 choices (final)              **11.50**    11.83      8.04
=====  ===========================================================  ===========  =========  ===========

The first policy lost 4.78 FMAs per cycle, of which 2.30 to bank reads and
1.67 to buffer ports. Its reads took the latest free edge, and a failed
placement moved the start on by one cycle. Both kept the windows of an
operation placed just in time one or two cycles long, so the same conflict
repeated every cycle. Reads at the earliest edge leave the late edges to
operations placed after them, whose windows start later. A retry by two
cycles widens every window by one cycle on each attempt.

Loads and stores then held the single issue stage. Four stores placed ahead
removed the store-order loss (1.73 to 0.01 FMAs per cycle). The loads lost
1.13 to bank writes and 0.45 to a load path that could take only two waiting
loads, eight cycles ahead. With four waiting loads, twelve cycles ahead and
four bases tried, the target run keeps the load path 96% busy.

Loss of the final policy on the target run, in FMAs per cycle:

=======================  =======  ==============
Cause                    Slots    FMAs per cycle
=======================  =======  ==============
bank read                907      0.11
buffer port              130      0.02
bank write               705      0.09
pipe busy                1,271    0.16
load path busy           1,034    0.13
store order              15       0.00
other causes             0        0.00
=======================  =======  ==============

Three other designs were run against e and not built:

=============================================================  ===========  =========  ===========
Design                                                         Target       Half rate  Short dist.
=============================================================  ===========  =========  ===========
second word set in the FMA buffers, two waiting, horizon 24    11.62        11.98      8.23
loads and stores from an in-order queue of their own           11.44        12.00      8.58
result word may wait one cycle for its bank write              11.80        11.84      8.14
=============================================================  ===========  =========  ===========

The second word set gains 0.12 FMAs per cycle, under 3% of the target, so
the FMA buffers keep one set. The separate memory queue loses on the target
run, because register order between the two queues then holds operations
back. The write slip is left for later, since it changes the write path and
the scoreboard's readiness.

Seeds 2 and 3 give 11.54 and 11.33 on the target run. Not covered by the
model: load lines that are not valid, store credit, AHB traffic, and the
drain after a reset.
