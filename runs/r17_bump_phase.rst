..
   ----------------------------------------------------------------------------
   r17_bump_phase.rst  Quad drop by rail and the bump columns' phase
   ----------------------------------------------------------------------------

==================================================
r17: quad drop by rail and the bump columns' phase
==================================================

The quad of r16 dropped 1.44% on VDD and 2.43% on VSS, worst at the lanes'
pin nodes. The grid gives both rails the same connections: over each lane
the quad's M7 straps reach the lane's M6 pins with 918 to 945 via arrays of
either rail, M8 with 510 to 525 and M9 with 135 to 150, and the lane's 26
VDD and 26 VSS pins are alike. The difference comes from the bump columns.
The drop analysis feeds a lane at the middle of each of its M6 pins, and in
the current file of r16 three quarters of lane 0's 94 mA of VDD rise to M7
within 5.4 um of its middle (x 161.9 um). The bump array started at the first
VDD strap (x 5.87 um), which put a VDD column 3 to 6 um from every lane's
middle and the VSS columns 20 to 24 um away::

    VDD  worst 10.05 mV (1.44%) at 260.81, 69.32 (u_lane1)
    VSS  worst 17.04 mV (2.43%) at 458.66, 68.94 (u_lane3)

On the 10 um strap grid of M9 the array can take five phases. Each was
judged by the drop check alone on the layout of r16, which stays as it was
(``make final-quad`` redid nothing). The columns set both the lanes' drop and
that of the west band's memories, which are fed through the thin M5 straps:

=====================  ===================  ===================  ========  ========
First VDD, VSS column  Lane middle to VDD   Lane middle to VSS   VDD       VSS
=====================  ===================  ===================  ========  ========
5.87, 32.27 um         3 to 6 um            20 to 24 um          1.44%     2.43%
45.87, 22.27 um        13 to 16 um          10 to 14 um          2.99%     2.16%
25.87, 2.27 um         14 to 17 um          6 to 10 um           2.19%     1.95%
=====================  ===================  ===================  ========  ========

The second phase balanced the lanes (12.7 to 14.7 mV on VDD, 13.6 to 15.1 mV
on VSS) but left VDD 28 um from the load-return memories, which dropped
20.9 mV. The two phases not run put a column of one rail within 7 um of the
lanes' middles and the other 16 to 26 um away, as r16 did. The third phase
puts the VDD columns over the memory columns and every lane between a VDD
and a VSS column. Its worst nodes are lane 2 on VDD (15.33 mV) and lane 0 on
VSS (13.63 mV), and the memories drop 4.8 to 8.4 mV on VDD and 9.4 to 11.1 mV
on VSS. ``scripts/bump_sources.py`` takes the phase as ``--first-x 25.87``.

The grid, macros and slack checks passed on the new sources, with setup
+28.2 ps at SS and hold +10.3 ps at FF as in r16. The drop maps come from
``scripts/drop_map.py`` on each rail's voltage file, drawn from 0 to 17.5 mV
(the 2.5% limit). DRC, LVS and the whole run were not repeated, since no
shape changed.

The maps below show each rail before and after, with every lane and memory
filled with the drop at its pin node, the rail's bumps as white squares and
the worst node as a white cross (``runs/r17_drop_*.png``, drawn by
``scripts/drop_map.py``).

.. image:: r17_drop_before_VDD.png
   :alt: VDD drop before, bump columns from x 5.87 um
.. image:: r17_drop_before_VSS.png
   :alt: VSS drop before, bump columns from x 32.27 um
.. image:: r17_drop_after_VDD.png
   :alt: VDD drop after, bump columns from x 25.87 um
.. image:: r17_drop_after_VSS.png
   :alt: VSS drop after, bump columns from x 2.27 um

The current file of the drop check gives each memory about 6.0 mW, against
the 1.5 mW that the limits and the plan state. The cause was not looked
into.
