.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes of the lane quad
.. ----------------------------------------------------------------------------

=======================================
Mizzle-VPU lane quad: integration notes
=======================================

1 Design
========

The lane quad (``vpu_quad``) is a hardened block of 508.57 x 149.04 um in
ASAP7, timed at 800 MHz (``vclk``, 1.25 ns) at SS, 0.63 V and 100 C. It holds
a strip of logic and memories at its west end and four copies of one
hardened lane (``vpu_lane``, 92.88 x 140.40 um) east of it. Its ports and
their behaviour are specified in the interface document, and its partition,
budgets and floorplan in the plan. The chip places 128 quads.

Release 2.1 holds ECO 1 of release 1.1 in its RTL (section 10), clocks
each memory port through a clock gate of its own, which cut the quad's power
at the sustained workload from release 1.1's 320.8 mW to 247.5 mW (section
4), and repairs two faults of release 2.0 (section 11). The ports, the
outline and the pins are those of release 1.1. Figures below name the run
that produced them. Every timing, power and drop figure that involves
the memories is an estimate, because the memories have a typical timing
view only, and their power is that of the kit's Liberty model at the
workload with an estimated 1.5 mW added.

2 Views
=======

``make handoff`` writes the views into ``build/handoff`` from the routed
databases of both levels, and ``make signoff`` calls it after the sign-off
runs. None of the views is committed. The table lists them.

===========================  =======================================================  ================
File                         Contents                                                 Written by
===========================  =======================================================  ================
``vpu_quad.gds``             the routed quad with the four routed lanes merged; the   ``flow/gds.py``
                             memories are the kit's black boxes
``vpu_quad.lef``             outline, signal pins on their edges and layers, supply   ``flow/handoff.tcl``
                             pins on M9, obstructions on M1 to M9
``vpu_quad_SS.lib``,         timing models of the routed quad at SS, TT and FF, with  ``flow/handoff.tcl``
``vpu_quad_TT.lib``,         both clocks, setup, hold and clock-to-output arcs of
``vpu_quad_FF.lib``          every timed port, pin capacitances and the cell area
``vpu_quad.v``               the quad's netlist, lanes as instances of ``vpu_lane``   ``flow/handoff.tcl``
``vpu_lane.v``               the lane's netlist                                       ``flow/views.tcl``
``vpu_quad_SS.spef``,        the quad's extracted parasitics at SS and FF             ``flow/handoff.tcl``
``vpu_quad_FF.spef``
``vpu_lane_SS.spef``,        the lane's extracted parasitics at SS and FF             ``flow/handoff.tcl``
``vpu_lane_FF.spef``
``vpu_quad_func.sdc``,       constraints of the functional and the shift mode at the  ``flow/handoff.tcl``
``vpu_quad_shift.sdc``       quad's boundary, written as a standalone file
``lane/``                    the lane's abstract, Liberty at SS, TT and FF, netlist   ``flow/views.tcl``
                             and parasitics, as the quad's layout read them
===========================  =======================================================  ================

Each timing model is written in a session of its own at its corner, from
the routed database with extracted wires and propagated clocks, and without
the boundary drivers of the constraints, which the model would otherwise
fold into every arc. The lanes are read through their own models at the same
corner. The kit's extraction rules hold one process model, so the SS and FF
parasitics differ only in rounding. The models leave out the constraints'
path exceptions that name ``-through`` or ``-to`` points (the reset inputs'
maximum delays and the hold exceptions between the two clocks), and these
must be taken from the SDC files.

``MANIFEST`` in the same folder lists each file with its size and SHA-256.
The views of release 2.1 come from its release run r30, those of release
2.0 from r27, those of release 1.1 from r23 and those of release 1.0 from
r21.
The supply pins of the abstract and the models are made from the M9 straps
in the same session, because the grid has no terminals of its own.

Against release 2.0, the abstract and the constraints have the same ports,
pins and budgets, and the lane's views are the same. The quad was placed
and routed again, so its netlist, parasitics, GDS and the timing figures of
its Liberty models are new. Each memory port is clocked through its own ICG
beside the memory, fed by a tap buffer of the register tree (80 gates, 40
taps and 25 delay buffers in the quad with its lanes), and the netlists
hold them. The mean ``vclk`` register arrival in the SDC files' header fell
from 436.9 ps to 394.1 ps at SS, and the port delays count from it as
before.

``scripts/read_back.py`` then reads the views back as an integrator would.
The LEF, the three Liberty models and the netlist must agree on every port
name, direction and width, and at SS every input's setup figure and every
output's clock-to-output figure must fit inside the port budgets of section
8, less the clock's setup uncertainty.

The Liberty models are written in the functional mode (``func``). Shift mode
is timed with ``vpu_quad_shift.sdc`` at the chip level, on the netlist and
SPEF, since the chains run at 100 MHz and their pins carry budgets of a
fifth of that period.

3 Placement
===========

The quad is placed in orientation R0 only. Its signal pins are on two edges,
as the table shows.

==========================================  ======  ==========  ============================
Ports                                       Edge    Layers      Position
==========================================  ======  ==========  ============================
``op_``, ``ahb_``, clocks, resets, scan     north   M5, M7      over the strip, x < 110 um
``lr_``, ``st_``                            west    M4, M6      whole edge
==========================================  ======  ==========  ============================

The quad routes signals on M1 to M7 and is obstructed on those layers over
its whole area. M8 and M9 carry only its power mesh. The chip must keep
its own signal routing off M1 to M9 over the quad. It must leave a halo free
of cells of 2.16 um on the north and west edges, where the pins are, so
that the chip's wires reach them without detours, and of 1.08 um on the
other two edges. The quad's die already holds a margin of 0.27 um around its
core.

4 Power
=======

The quad's grid follows the plan's section 11. The lane has M1 and M2
follow-pins, M5 straps every 2.7 um and M6 straps every 5.4 um, with its
supply pins on M6. The top adds M5 and M6 straps over the strip, M7 straps
of 0.544 um every 2.7 um over the whole quad, and a mesh of 2 um M8 and M9
straps every 10 um. The LEF gives the supply pins on M9 (``VDD``, ``VSS``),
where the chip's bumps meet the mesh.

The analysis assumes a bump array at 50 um pitch for each rail with 16 um
pads. Every bump row holds both rails, each VSS bump 26.4 um east of a VDD
bump, and every bump is centred on one of its rail's M9 straps. The bump
positions are those of ``signoff/quad_power.toml``, with the first VDD
column at x 25.87 um and the first VSS column at x 2.27 um. Of the five
phases that the array can take on the 10 um grid of M9 straps, this one
gives the lowest drop on the worse rail, 1.57%. Two phases, with the first
VDD column at 15.87 um or at 45.87 um, put one rail's columns far from the
strip's memories and drop 2.61% and 2.91% there, over the 2.5% limit (run
record r26). A chip whose bumps stand elsewhere must repeat the drop
analysis.

The table gives the static drop and the power at the sustained workload.

=====================================  ==============  ==============  ================
Figure                                 VDD             VSS             Run
=====================================  ==============  ==============  ================
Quad grid, bump to lane pin            1.57%           1.53%           r30
Lane grid, lane pin to cell            0.21%           0.23%           r30
Limit, quad and lane                   2.5%, 0.5%      2.5%, 0.5%      ..
=====================================  ==============  ==============  ================

At the sustained workload (the quad bench's target kernel, 11.42 FMAs per
cycle) the quad draws 247.5 mW at TT, of which each lane draws 45.0 mW
(run r30). Activity comes from a simulation without cell delays, so glitch
power is left out. Each memory counts with its Liberty model's power and an
estimated 1.5 mW more.

The memories' power follows their activity. The kit's model charges
1.345 pJ on each clock edge of a port, 1.08 mW at 800 MHz, and each port's
clock now runs only in the cycles in which the port is enabled. In the
workload a lane's bank is read in about 69% of cycles and written in about
31%, and draws 2.26 mW in the model, against 4.52 mW with ungated clocks in
release 1.1. The strip's eight buffers are read and written in about 95% of
cycles and draw 4.3 mW each. A workload that keeps every bank port busy in
every cycle raises the quad toward release 1.1's 320.8 mW, and an idle quad
clocks no memory at all. The table gives the workload's power by group
(``make power-groups``, run r30).

=================================  ===========  ===========
Group                              Lane, mW     Quad, mW
=================================  ===========  ===========
Memories, kit's model              18.10        34.39
Memories, 1.5 mW added each        12.00        12.00
Memory clock gates                 0.09         0.18
Clock trees and other gates        1.94         3.11
Registers                          4.98         9.43
Logic                              7.86         8.45
Four lanes                         ..           179.93
Total                              44.98        247.47
=================================  ===========  ===========

The drop limit of 3% per rail is shared as 2.5% for the quad's grid (bump to
lane pin) and 0.5% for the lane (lane pin to cell), because the two add.

5 Clocks
========

``vclk`` and ``hclk`` enter on the north edge over the strip. ``vclk``
drives one tree, which reaches the strip's registers and memories and the
four lanes' clock pins along the north channel. ``hclk`` drives only the
AHB-Lite block. The two clocks are asynchronous and every crossing is
synchronized inside the quad.

The table gives the insertion delay of each clock from its pin to the
registers, lanes included, from the routed trees.

=======  ======  ==========================  ====================  ==========================
Clock    Corner  Registers, ps               Memories from, ps     Sinks
=======  ======  ==========================  ====================  ==========================
vclk     SS      410.6 to 447.1              342.3                 33,002
vclk     FF      248.3 to 282.0              209.0                 33,002
hclk     SS      57.4 to 58.2                ..                    63
hclk     FF      32.9 to 33.7                ..                    63
=======  ======  ==========================  ====================  ==========================

The mean register arrival at SS in the SDC files' header is 394.1 ps on
``vclk`` and 53.0 ps on ``hclk``, midway between the early and the late
arrival, and the port delays count from it. The memories are clocked ahead
of the registers on purpose, 66 ps at SS and 41 ps at FF on average, behind
their port clock gates (plan, section 10). The table gives the latest
arrival with the derates in, read from the routed quad of release run r30
with the lanes' netlists and parasitics at each corner by
``scripts/clock_tree.tcl``, as the own targets check runs it (with
``FLAT_CLOCK=hclk`` for ``hclk``).

The chip's tree must balance against the mean insertion delay at each
corner. The Liberty models carry it in their clock-to-output and setup
figures, with the clocks propagated.

6 Resets
========

``vrst_n`` and ``hrst_n`` are asynchronous, active low, and each acts on its
own domain alone (interface document, section 6). Each is synchronized
inside the quad and releases its domain on the third edge of its clock after
the pin rises. They need no order. A ``vrst_n`` alone clears the operation
queue, the sequencer, the lanes' control, the link state, the counters and
``CTRL``, and leaves the register and buffer memories undefined. An
``hrst_n`` alone returns the AHB-Lite slave to idle and leaves the vector
side running.

After ``vrst_n`` is released, and after ``lr_link_up`` rises again, the
sequencer issues nothing for 16 cycles while the lane pipes drain
(interface document, section 8). An operation accepted in that time waits at
issue. The chip needs no other delay after a reset, except that an access
to a ``vclk`` register in a short window after the ``vrst_n`` release, or
after the ``hrst_n`` release when ``hrst_n`` acts while ``vrst_n`` is low or
its window runs, can get ERROR (interface document, section 7.1).

7 Scan
======

Full scan covers every register but the reset synchronizers. The quad has
16 chains between ``scan_in`` and ``scan_out``: three through each lane of
2,098 flops each, three on ``vclk`` in the strip of 2,607 to 2,608 flops, and
one on ``hclk`` of 60 flops. Chain 12 inverts. ``scan_en`` shifts and
also holds every register clock gate open, and ``test_mode`` bypasses the
reset synchronizers. The 80 memory port gates have their test enables tied
low and follow the memory enables while shifting, so the memories' contents
are undefined after a shift. Both must be low in functional operation. Shift is timed at
100 MHz on both clocks (``vpu_quad_shift.sdc``).

8 Budgets and bus plan
======================

The quad's port delays are 625 ps for ``op_``, 800 ps for ``ahb_`` and
680 ps for ``lr_`` and ``st_``, derived in section 12 of the plan. Every
such port is registered directly except the AHB-Lite select, transfer and
ready inputs (interface document, section 7.3) and ``lr_link_up``, which
also gates the link outputs and ``op_ready`` (interface document, section
4). The bus plan between the
strip and the lanes, with each bus's flat slack, is section 8 of the plan.

The table gives the worst figures of the SS Liberty model for each port
group, from the read-back of the views of run r30.

=========  ======================================  ==========  ==========
Group      Worst figure at SS                      Figure, ps  Room, ps
=========  ======================================  ==========  ==========
``op_``    setup at ``op_valid``                   364.2       585
``ahb_``   setup at ``ahb_haddr[11]``              431.6       1,140
``lr_``    setup at ``lr_link_up``                 412.0       530
``st_``    setup at ``st_credit``                  261.8       530
=========  ======================================  ==========  ==========

A figure counts from the mean register clock edge, as the budgets do. The
room is the period less the budget and the setup uncertainty of the clock
(40 ps on ``vclk``, 60 ps on ``hclk``).

9 Limits of the views
=====================

The views and the figures above have these limits.

* The memories (``fakeregfile_128x64``) have a typical timing view only.
  Their paths are derated by 10% either way, and every timing, power and
  drop figure that involves them is an estimate.
* The memories have no layout. The GDS holds them as black boxes, and LVS
  takes them as their LEF pins.
* ASAP7 has no LVS deck and no antenna rules. LVS traces the GDS's metal and
  vias to the cells' pins and extracts no device.
* DRC runs on a sample of windows of each level (run r19), not on the whole
  die.
* The Liberty models leave out the path exceptions that name ``-through`` or
  ``-to`` points, and the SS and FF parasitics come from one process model.
* The drop figures hold for the bump positions of ``signoff/quad_power.toml``
  only.
* Some mutants survive the benches and have no proof (release 2.1's
  numbers are in run record r29 and ``tests/mutants/README.rst``).
* Hold margins are small: +7.9 ps in the lane at FF and +7.9 ps in flat
  timing across both levels (run r30).

10 Erratum of release 1.0
=========================

Release 1.0 mishandles the cycles around a change of ``lr_link_up``. A cache
built to the interface document meets these faults with release 1.0's views:

* A store credit pulsed in the cycle in which ``lr_link_up`` rises is lost.
  The quad holds no credit for it, so the cache keeps that slot reserved,
  and with one slot the store link deadlocks.
* After the edge that samples ``lr_link_up`` low, ``lr_credit`` can pulse
  and a store line can leave for up to two more cycles. After a drop of one
  or two cycles they reach a cache that has already left its reset, which
  then counts up to 130 load-return credits for 128 rows, or receives a line
  for which it granted no credit.
* After a drop of one cycle ``op_ready`` is still high in the cycle in which
  ``lr_link_up`` is high again, and the operation accepted then is dropped.

With release 1.0, a cache avoids all three if it grants its first store
credit one cycle after it raises ``lr_link_up``, holds ``lr_link_up`` low for
at least three cycles, and ignores ``lr_credit`` and ``st_valid`` while it is
in reset.

Release 1.1 changes nothing at the ports. The pins, their edges, layers and
order, the outline, the clock tree, the budgets and the place of every
cell of release 1.0 that remains are kept. In the views, the netlist, the parasitics and
the GDS of the quad hold the 62 cells added and lack the 60 removed in the
strip. The Liberty models show ``lr_link_up`` reaching output registers
through logic, with a setup of 393.8 ps at SS against 299.8 ps for the
worst ``lr_`` input of release 1.0, inside the room of 530 ps. The lane's
views are those of release 1.0. The interface document states the new
behaviour in sections 4 and 5, and run record r22 gives the cause, the
patch and the figures.

Release 2.0 holds the same change in its RTL, so a cache built to the
interface document needs none of these workarounds with release 1.1 or
2.0.

11 Erratum of release 2.0
=========================

Release 2.0 has two faults that release 2.1 repairs, with the same ports,
pins and budgets:

* A write to a ``vclk`` register answered ERROR can take effect after the
  ``vclk`` domain's release, when a short ``vrst_n`` pulse acts around the
  write (under two ``vclk`` cycles at the rated clocks, longer with a slower
  ``hclk``), or when ``vrst_n`` cuts the write in its data phase right behind
  another access. With release 2.0, software
  writes ``CTRL`` again after a ``vrst_n`` pulse, once the window of
  interface section 7.1 has passed.
* ``STALLS`` does not count the cycles in which a load waits for its rows,
  or a store for store buffer rows, with no other operation waiting behind
  it in the queue.
