..
   ----------------------------------------------------------------------------
   r19_release.rst  Release run of both levels from a clean clone
   ----------------------------------------------------------------------------

====================================================
r19: release run of both levels from a clean clone
====================================================

Commit 9d9d0d1 was cloned into a new folder with an empty build folder and
built with ``make signoff``, which takes both levels from RTL to GDS, runs
the sign-off command with ``--release`` on the lane and then on the quad,
runs the project's own checks and writes the hand-off views. At a release
the sign-off command counts only each level's own bench, and nothing may
stand in ``signoff/pending``. The run took 46.8 minutes on 15 cores and
ended with exit status 0::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: scan shift
    PASS: four-state reset
    PASS: flat timing
    PASS: lane latencies, 12 runs with probes in every lane, logs in build/checks/lanes
    PASS: targets
    PASS: lane workload, lane_workload.trace.hex lane_workload.window.hex in tests/cases regenerate exactly
    PASS: read-back

The table gives the time of each step.

=====================================  ===========
Step                                   Minutes
=====================================  ===========
Both levels, RTL to GDS, lane views    4.1
Sign-off of the lane, ``-j 12``        9.4
Sign-off of the quad, ``-j 12``        29.6
Own checks                             3.1
Hand-off views and read-back           0.6
=====================================  ===========

The layouts are the same as those of r16. Every layout figure repeats, and
the changes come from the lane's own bench (r18) and the bump columns
(r17). The table compares the main figures with r16.

=====================================  ===============  ===============  ===============
Figure                                 Limit            r16              r19
=====================================  ===============  ===============  ===============
Lane setup (SS) and hold (FF)          0 ps or more     +39.3, +7.8 ps   +39.3, +7.8 ps
Quad setup (SS) and hold (FF)          0 ps or more     +28.2, +10.3 ps  +28.2, +10.3 ps
Lane drop, VDD and VSS                 0.5%             0.32%, 0.32%     0.32%, 0.32%
Quad drop, VDD and VSS                 2.5%             1.44%, 2.43%     2.19%, 1.95%
Lane mutants, all and control          85%, 70%         100%, 80% (1)    100%, 80%
Quad mutants, all and control          85%, 70%         93.3%, 85%       93.3%, 85%
Lane coverage, lines and branches      90%              100%, 100%       100%, 100%
Quad coverage, lines and branches      90%              99.8%, 98.1%     99.8%, 98.1%
Lane power at the workload (TT)        ..               62.9 mW          62.9 mW
Quad power at the workload (TT)        ..               320.7 mW         320.7 mW
Sustained goal margin (quad)           0 or more        0.416            0.416
Die area, lane and quad, um2           13,041, 75,798   13,040, 75,798   13,040, 75,798
Flat timing, setup (SS), hold (FF)     0 ps or more     +28.0, +7.8 ps   +28.0, +7.8 ps
Flat register skew, SS and FF          62.5 ps          41.8, 36.3 ps    41.8, 36.3 ps
=====================================  ===============  ===============  ===============

(1) With the port bench counted as an extra bench. The quad bench alone, the
lane's own bench at r16, gave 90% and 55%, which fails a release (r18).

The register comparison proved all 7,884 of the quad's registers and 6,123
of the lane's 6,294. The other 171 are FMA product bits, which rest on
20,000 random cycles. DRC ran on 36 of the lane's 150 windows and on 153 of
the quad's 765. Markers in rules that stock blocks also break are not
judged (21,280 in the lane, 323,684 in the quad).

The hand-off folder holds these files, with their sizes in bytes.

======================  =============
File                    Bytes
======================  =============
vpu_quad.gds            162,912,540
vpu_quad.lef            122,308
vpu_quad_SS.lib         1,949,884
vpu_quad_TT.lib         1,945,531
vpu_quad_FF.lib         2,003,658
vpu_quad.v              19,949,666
vpu_lane.v              9,876,033
vpu_quad_SS.spef        43,648,923
vpu_quad_FF.spef        43,648,923
vpu_lane_SS.spef        31,335,954
vpu_lane_FF.spef        31,336,005
vpu_quad_func.sdc       346,573
vpu_quad_shift.sdc      346,577
lane/vpu_lane.lef       202,972
lane/vpu_lane_SS.lib    3,336,349
lane/vpu_lane_TT.lib    3,299,309
lane/vpu_lane_FF.lib    3,126,894
lane/vpu_lane.v         9,876,033
lane/vpu_lane.spef      31,335,954
======================  =============

The read-back found the LEF, the three Liberty models and the netlist in
agreement on all 780 signal ports, and every SS figure inside its port
budget (worst ``op_valid`` setup 407.0 ps against 585 ps of room).

Nothing failed. Left unchecked by this run: the survivors of both levels'
mutant checks (lane 91, 105, 106, 109, quad 21, 28, 90, 94, 108), DRC
outside the sampled windows, device-level LVS, antennas, and the memories'
timing and power beyond their typical view. The power check gives each of
the quad's memories 4.5 mW on average from the kit's Liberty model at the
workload, and the drop check about 6.0 mW, which is that figure with the
limits' 1.5 mW added. Run record r17 left this open.
