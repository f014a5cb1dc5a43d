..
   ----------------------------------------------------------------------------
   r09_memory_taps.rst  Quad clock skew from the memory taps
   ----------------------------------------------------------------------------

==========================================
r09: quad clock skew from the memory taps
==========================================

The own targets script measured a flat register skew of 98.0 ps at SS in the
quad of r08, against 62.5 ps. The strip's registers alone spread from 358.9 to
429.7 ps. r08 put the cause on the balance between the lanes and the strip,
which was wrong. Arrivals taken in the same scratch copy at the tree stage of commit 88c13dd,
on estimated wires, show the tree itself balanced and the memory taps
spoiling it:

==========================  ==========  ==========  ==========
Strip registers, SS         Min, ps     Mean, ps    Max, ps
==========================  ==========  ==========  ==========
After the tree builder      392.4       394.8       400.0
After the memory taps       396.1       431.8       462.4
==========================  ==========  ==========  ==========

A print of each tap's tree buffer, added to a scratch copy of the tree
stage, showed that seven of the eight taps had chosen one BUFx6f tree buffer
of the right arrival, each with a wire of 34 to 104 um to its memory in the
west band::

    TAPNODE u_store_path.g_buffer\[3\]... node clkbuf_4_0__f_vclk BUFx6f_ASAP7_75t_L
            arrival 271.9 distance 104.2 um fanout 16

About 480 um of wire on that one net slowed the buffer and every register
below it by up to 60 ps. A buffer now stands beside the chosen tree buffer
and drives the wire to each tap (``tap_source_buffer``, quad only), so that
only its input loads the tree. The lane's memories sit next to its tree, and
its layout is unchanged (same DEF and views).

The trial on the placed quad and the rebuilt quad (commit 812f80a) gave:

==============================  ==============  ==============
Quad figure                     r08             r09
==============================  ==============  ==============
Strip spread after taps, SS     66.3 ps         7.7 ps
Flat register skew, SS          98.0 ps         53.6 ps
Flat register skew, FF          51.9 ps         36.7 ps
Strip registers, SS             358.9 to 429.7  362.9 to 385.5
Lane registers, SS              331.7 to 369.0  331.9 to 369.4
Memory leads, SS                65.7 to 74.9    66.7 to 76.4
Setup slack at the final stage  +29.5 ps        +29.5 ps
Hold slack at FF, final stage   +10.7 ps        +10.9 ps
Cell area                       4,602.0 um2     4,531.1 um2
==============================  ==============  ==============

The flat figures come from scripts/clock_tree.tcl on the quad's final netlist
and SPEF with the signed-off lane's netlist and SPEF. The lanes' registers
still sit about 29 ps ahead of the strip's mean at SS, since the tree builder
balanced the lane pins on estimated wires that extraction later found about
50 ps faster on the long trunks to the lanes.

The GDS merge now writes no timestamps, so an unchanged layout streams to an
identical file. The lane was rebuilt with the new flow and its DEF and views
came out identical, but its GDS differed only by the timestamp, which made a
new lane run necessary for the levels check.

Whole runs on this layout (commit aa5adfe). The lane passed again with the
same figures as r08, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

The quad's run took 28.5 minutes::

    SIGNOFF FAIL quad (not signed off): 26 passed; failed: drc, levels;
    open: mutants
    FAIL  drc   rule/M7.W.2: 105 of 'Max. horizontal width of M7 : 640nm'
                at (60.67, 73.68) in vpu_quad, ... stock blocks have none
    FAIL  levels  pending/*: nothing fails under the pending row
                quad:levels: remove the row

The M7 straps of 0.816 um, which the third grid change of r08 brought in and
which only the drop check had judged, are wider than the kit allows on M7
(the technology LEF's width table ends at 0.544 um). The levels check itself
passed, so its pending row was removed. Setup slack was +46.9 ps at SS and
hold +10.5 ps at FF, the static drop 2.467% on VDD and 2.492% on VSS, quad
coverage 99.74% of lines and 98.35% of branches, control mutants still 13 of
20 (the bench of 553d4ce had killed none of the seven survivors). r10 follows
with the M7 straps and the bench.
