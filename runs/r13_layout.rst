..
   ----------------------------------------------------------------------------
   r13_layout.rst  Both levels to GDS at three pipes
   ----------------------------------------------------------------------------

=======================================
r13: both levels to GDS at three pipes
=======================================

Both levels were taken from RTL to GDS at three pipes with ``make final-lane
final-quad`` at commit f5f0b59 (four threads). The outlines follow from the
synthesis at 56% with scan flops (plan, section 9.1).

==================  ==========  ==========  ================  ==========  ========  ======
Level               Cells,      Registers   Die, um           Setup, ps   Hold FF,  Router
                    synthesis                                 (routed)    ps        DRC
==================  ==========  ==========  ================  ==========  ========  ======
Lane                29,406      6,294       92.88 x 140.40    +22.4       +5.1      0
Quad (top only)     40,569      7,884       508.57 x 149.04   +20.5       +11.0     0
==================  ==========  ==========  ================  ==========  ========  ======

Figures are those of the flow's own extraction after routing. The lane's worst
path runs inside an FMA pipe's multiplier; its placed setup slack is
+19.1 ps. The top's synthesis estimate of the layout missed the clock by
20 ps in the sequencer's stage-2 placement, and the placement's repair closed
it (placed -1.8 ps, +40.6 ps after the clock tree).

The first run of the top left 2,474 of the strip's cells in the north
channel over lane 0, where the lane buses, the clock spine, the memory tap
wires and the scan stitching meet. Global routing then left 1,406 gcells over
its adjusted capacity there, and detailed routing took 309 s. A soft blockage
over the north channel east of the strip (``flow/quad/macros.tcl``) keeps
global placement out of it while the clock tree and repair may still put
buffers there: 81 cells and 8 gcells over the adjusted capacity remain (five
of them inside the strip), and routing took 67 to 221 s. The reset stations
now stand in the channel beside each lane, at its north end.

==========================================  ==========  ==========
Top, global route                           Before      After
==========================================  ==========  ==========
Strip cells in the north channel            2,474       81
Gcells over the adjusted capacity           1,406       8
Detailed route                              309 s       67 s
==========================================  ==========  ==========

The lane port budgets were derived again for the 92 um lanes: 600 ps in and
450 ps out, which leave a feedthrough 160 ps (plan, section 8.1). The
command feedthrough missed the old budget of 130 ps by 13.8 ps at
placement.

Not run in this record: the sign-off command (run records of the sign-off
runs follow), flat timing and the other own checks.
