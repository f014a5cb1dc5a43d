..
   ----------------------------------------------------------------------------
   r15_layout.rst  Scan chains, early clock sinks and register names
   ----------------------------------------------------------------------------

===================================================
r15: scan chains, early clock sinks, register names
===================================================

Three misses of r14 were fixed at their causes, and both levels were taken to
GDS again with ``make final-lane final-quad`` at commit a164a75 (six
threads). The same command on a new machine at commit 08b31f2, which changes
no input of the layout, gave the same figures to the last digit.

Register names in the sequencer
===============================

The quad's register comparison failed on 1,106 of 7,610 registers, all in
the sequencer. Synthesis names a register that is an array of arrays as
``x[a][b][bit]``, while the comparison's reader of the RTL names it
``x[a][flat bit]``, and it numbers the elements of an array that does not
start at zero from zero. The sequencer's tables and pipe state now have one
unpacked dimension with zero-based elements and packed inner dimensions
(commit 9dc04b0). The sequencer's unit testbench and the cycle model's
decision trace agree on eight seeds before and after. The sign-off command's
``rtl`` check run alone on the new layout passes the register comparison.

Scan chains
===========

The lane's two chains held 3,147 flops each, against at most 3,000 in the
requirements. The lane now has three chains (``LANE_CHAINS`` = 3) and the
quad 16 scan ports: 12 through the lanes, three through the strip's ``vclk``
registers and one through its ``hclk`` registers. The floorplan check reads
the chains from the stitched database.

====================================  ==============  ==============
Chains                                r14             r15
====================================  ==============  ==============
Lane, flops per chain                 3,147 (two)     2,098 (three)
Strip ``vclk`` chains, flops each     ..              2,607 to 2,608
Strip ``hclk`` chain, flops           ..              56
Quad scan ports                       12              16
====================================  ==============  ==============

Early clock sinks at the top
============================

The flat register skew of the quad was 64.8 ps at SS against 62.5 ps, on the
flow's netlists with the new chains. The earliest sinks were eight top
registers on short branches of the tree: the four lane reset stations and
four bits of the sequencer's command register. After the first detailed
route, ``flow/early_clock.tcl`` extracts the wires, finds every register
clock pin more than 15 ps ahead of the mean arrival (blocks and clock gates
excepted), inserts one delay cell from the tap buffer list at each such pin
and routes again. In r15 each of the eight got one cell (quad route log)::

    early register: lane_rst_n[3]$_DFF_P_/CLK                 357.8 ps to  388.4 ps, mean  396.7 ps, 1 delay buffers
    early register: u_seq.cmd[72]$_DFF_P_/CLK                 374.4 ps to  399.4 ps, mean  396.7 ps, 1 delay buffers

========================================  ==============  ==============
Flat register skew, flow netlists         Before          After
========================================  ==============  ==============
SS                                        64.8 ps         42.8 ps
FF                                        ..              35.2 ps
========================================  ==============  ==============

Layout figures
==============

Figures are the flow's own, after routing and extraction.

==================  ==========  ==========  ==========  ==========  ==========  ======
Level               Cells,      Registers   Setup, ps   Hold SS,    Hold FF,    Router
                    synthesis                           ps          ps          DRC
==================  ==========  ==========  ==========  ==========  ==========  ======
Lane                29,417      6,294       +23.5       +17.7       +6.4        0
Quad (top only)     40,573      7,884       +14.5       +33.2       +11.4       0
==================  ==========  ==========  ==========  ==========  ==========  ======

The lane's cell area is 5,466.6 um2 (61.1% of its core with the tap cells),
the top's 7,652.7 um2. The floorplan checks of both levels pass. The lane's
hold margin at FF is thin (+6.4 ps in the flow's figure), and flat timing
inside a quad reads a few picoseconds worse than the lane alone.

Not run in this record: the sign-off command on these layouts (next record).
