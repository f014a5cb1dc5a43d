..
   ----------------------------------------------------------------------------
   r12_placement_timing.rst  Read placement rebuilt for one cycle
   ----------------------------------------------------------------------------

===============================================
r12: read placement rebuilt for the 1.25 ns cycle
===============================================

The sequencer was first built to the policy of r11, cycle for cycle (that
RTL was not committed): its unit
testbench matched the model's issue cycle for every operation of the three
cases (4,200, 4,000 and 2,000 operations). Synthesized at SS with the lanes as
black boxes, the top then missed the clock badly.

==========================================  ==============  ==============
Figure                                      Reach 16        Reach 20
==========================================  ==============  ==============
Top cells (lanes apart)                     55,929          62,896
Registers                                   ..              7,264
Clock missed by, estimate of the layout     861 ps          1,096 ps
Failing endpoints                           ..              3,816 of 8,198
==========================================  ==============  ==============

Every failing endpoint lay behind stage 2's FMA placement. Its loop runs from
the reservation tables through the window decode (about 0.4 ns), twelve
dependent picks of the earliest free edge (0.85 ns) and the choice of the
lowest fitting of four rotations with the write-back into the tables
(0.45 ns), and must close every cycle, since the next operation is placed
against the new reservations. With the placement replaced by a stub, the rest
of the strip met timing with 31,287 cells.

The model was changed so that the loop fits, and each change was run on the
target kernel (3,000 iterations, seed 1, FMAs per cycle):

==============================================================  ===========
Policy                                                          Target
==============================================================  ===========
r11, final                                                      11.50
picks side by side for all sources of one register parity      8.04
placement over two cycles, loads and stores placed meanwhile    9.56
one rotation, serial picks, write delay up to 1                 11.44
picks by position side by side, pair ends, one rotation,       10.89
write delay up to 1, reach 8, horizon 10
as above, write delay up to 2                                   11.28
as above, 5 waiting loads, 16 ahead, 6 bases                    11.58
as above, three sources in one bank by edge ends (final)        **11.73**
==============================================================  ===========

Rotations had served mainly to move result writes off busy bank write ports.
A result word that may wait up to two cycles in the lane does the same, so
one rotation is kept, which removes the rotation choice and three quarters
of the placement logic. Reads of one position are placed side by side, since
only sources equal modulo 8 can meet in one bank at one position; of such a
pair the first takes the earliest free edge and the second the latest, and
the placement fails when they meet. The pick chain is four positions long.
Seeds 2 to 5 give 11.40 to 11.72.

Three sources in one bank first took the edges of their own class modulo 3.
The sequencer's unit testbench then found such an FMA's first bank read 7
cycles after issue on an idle quad, against the bound of 5, and the quad
testbench ran a stream of them at 7.9 FMAs per cycle against its check of
94% of the bank ports' 10.67. The third source now takes the latest free
edge but one: the first read is at 5 cycles and the stream runs at 10.67 in
the model. A store that waits for its source now starts at the first cycle
at which every word can be read in time, rather than at a step of two
cycles, which had made the forwarding chains of the latency run one cycle
longer in every second length.

The lane gained two delay registers per pipe and a write select of ten
writers per bank: 29,739 cells against 26,965, with the write select 293 ps
inside the period after placement.
