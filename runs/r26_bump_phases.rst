..
   ----------------------------------------------------------------------------
   r26_bump_phases.rst  Quad drop at the five bump phases, gated memories
   ----------------------------------------------------------------------------

========================================================
r26: quad drop at the five bump phases, gated memories
========================================================

The bump array at 50 um pitch for each rail can take five phases on the
10 um grid of M9 straps. Run r17 judged three of them on the layout before
the memory gates. With the gates the memories draw less and the lanes much
less, so all five were judged again on the gated quad of run r25, by the drop
check alone (``signoff run --only ir -j 4``, which computes the workload's
power itself, 248 mW in each run). Each phase had its sources written by
``scripts/bump_sources.py --first-x X`` from ``build/quad/final.def`` and a
copy of ``signoff/quad.toml`` that includes them. The phase of 25.87 um gave
the same items as the whole run r25. No shape changed, so no other check was
repeated. Each run took 6.5 to 7.2 minutes.

================  ==================  ==================  ==============  ==============
First VDD, VSS    Lane middle to VDD  Lane middle to VSS  VDD             VSS
================  ==================  ==================  ==============  ==============
5.87, 32.27 um    2.8 to 6.0 um       20.4 to 23.6 um     1.39%, 9.7 mV   1.76%, 12.3 mV
15.87, 42.27 um   4.0 to 7.2 um       16.4 to 19.6 um     1.12%, 7.8 mV   2.61%, 18.3 mV
25.87, 2.27 um    14.0 to 17.2 um     6.4 to 9.6 um       1.57%, 11.0 mV  1.53%, 10.7 mV
35.87, 12.27 um   22.8 to 24.9 um     0.4 to 3.6 um       1.98%, 13.9 mV  1.33%, 9.3 mV
45.87, 22.27 um   12.8 to 16.0 um     10.4 to 13.6 um     2.91%, 20.4 mV  1.54%, 10.8 mV
================  ==================  ==================  ==============  ==============

Two phases fail the quad's 2.5% on one rail, both at the load-return memory
``u_load_path.g_buffer[1]`` in the west band (x 13 to 32 um), where the
supply reaches the memories through the M5 straps over them::

   15.87  fail drop/VSS: 2.6087 % (at most 2.5), 18.3 mV at u_load_path.g_buffer[1].u_buffer.u_macro (17.41, 52.752)
   45.87  fail drop/VDD: 2.908 % (at most 2.5), 20.4 mV at u_load_path.g_buffer[1].u_buffer.u_macro (17.41, 53.136)

A phase that moves one rail's columns away from the west band loses on that
rail at the memories, while the lanes follow the distance from their
middles to the nearest column. The phase in use (first VDD column at
25.87 um) still has the lowest worse rail, 1.57%, and stays. Its worst nodes
are lane 2 on VDD and the store buffer memory ``g_buffer[1]`` on VSS. The
lanes drop 9.5 to 11.0 mV on VDD and 8.5 to 9.8 mV on VSS at their pins, the
memories 4.6 to 8.2 mV and 9.1 to 10.7 mV. Before the gates (r17, same
phase) the worse rail was VDD at 2.19%.

The maps show the phase in use, each lane and memory filled with the drop at
its pin node from 0 to 17.5 mV (the 2.5% limit), the rail's bumps as white
squares and the worst node as a white cross (``scripts/drop_map.py``).

.. image:: r26_drop_VDD.png
   :alt: VDD drop of the gated quad, bump columns from x 25.87 um
.. image:: r26_drop_VSS.png
   :alt: VSS drop of the gated quad, bump columns from x 2.27 um
