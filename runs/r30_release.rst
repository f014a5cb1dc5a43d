..
   ----------------------------------------------------------------------------
   r30_release.rst  Release 2.1 run from a clean clone
   ----------------------------------------------------------------------------

=========================================
r30: release 2.1 run from a clean clone
=========================================

Commit e712667 holds the RTL repairs of the ``vclk`` register handshake and
the ``STALLS`` event (run record r28), the quad's crossing list with
``reset_seen`` and the record of r29, and is the commit released as 2.1.
It was cloned into a new folder with an empty build
folder and built with ``make signoff``, which takes both levels from RTL to
GDS, writes the lane's views, signs off the lane and the quad with
``--release``, and runs the power report by group, the own checks and the
hand-off. Nothing else ran on the machine. The run took 42.0 minutes on 15
cores and ended with exit status 0::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: scan shift
    PASS: four-state reset
    PASS: flat timing
    PASS: lane latencies, 12 runs with probes in every lane, logs in build/checks/lanes
    PASS: targets
    PASS: lane workload, lane_workload.trace.hex lane_workload.window.hex in tests/cases regenerate exactly
    PASS: read-back

The release bars leave nothing in ``signoff/pending``. The quad held its
three goals (sustained margin 0.416, die area 75,798 um2, power 247.47 mW
of at most 258) and its record check (47 of 47 items), and the lane its two
goals (die area 13,040 um2, power 44.98 mW of at most 48) and its record
check (18 of 18). Every figure of both sign-off reports equals that of r29 (92 lane
and 182 quad figures compared).

=====================================  ===========
Step                                   Minutes
=====================================  ===========
Both levels to GDS, lane views         3.7
Sign-off of the lane, ``-j 12``        8.4
Sign-off of the quad, ``-j 12``        25.3
Power by group and own checks          4.0
Hand-off views and read-back           0.5
=====================================  ===========

1 Figures
=========

=====================================  ==================  ==================
Figure                                 Release 2.0 (r27)   Release 2.1 (r30)
=====================================  ==================  ==================
Lane setup, hold                       +39.6, +7.9 ps      +39.6, +7.9 ps
Quad setup, hold                       +45.8, +10.6 ps     +28.3, +10.8 ps
Flat setup at SS, hold at FF           +38.2, +5.5 ps      +27.8, +7.9 ps
Flat skew, SS and FF                   34.2, 35.1 ps       36.5, 33.7 ps
Drop, quad VDD and VSS                 1.57%, 1.53%        1.57%, 1.53%
Drop, lane VDD and VSS                 0.21%, 0.23%        0.21%, 0.23%
Power, lane and quad                   44.98, 247.60 mW    44.98, 247.47 mW
Synthesized cells, lane and top        29,457, 40,776      29,457, 40,767
Quad cell area                         7,694.3 um2         7,618.6 um2
Coverage, quad lines and branches      99.8%, 98.1%        99.8%, 98.2%
Mutants, quad all and control          90%, 85%            90%, 80%
Mutants, lane all and control          100%, 80%           100%, 80%
Scan chains, longest                   2,608 flops         2,608 flops
=====================================  ==================  ==================

The strip's ``hclk`` chain holds 60 flops (56 in release 2.0): the slave's
``reset_seen`` and its three-bit settle count. Chain 12 inverts. The memory
clocks in flat timing lead by 55.3 to 87.7 ps at SS and 38.9 to 56.1 ps at
FF; the worst hold at a memory input is +17.2 ps at FF, and the worst
enable setup at a gate +183.5 ps at SS (the load path's read gate of buffer
0). The read-back's worst figures at SS: ``op_valid`` 364.2 ps of 585,
``ahb_haddr[11]`` 431.6 of 1,140, ``lr_link_up`` 412.0 of 530, ``st_credit``
261.8 of 530. The mean ``vclk`` register arrival in the constraint files'
header is 394.1 ps at SS (436.9 in release 2.0), and the quad's memory taps
take 25 delay buffers (22).

The bus rows of the plan's section 8 and the integration notes' figures of
power, drop, clocks, scan and budgets are from this run. ``runs/quad_routed.png``
is this run's picture of the quad.

2 Continuous integration
========================

``.ci/run`` in a clean clone of e712667, with an empty home and an empty
build folder, run after the release run on the same machine: 16 of 16
steps passed in 542 s (9.0 minutes). The quad's mutant check took 542 s,
the memory gate proof 152 s, the lane latency probes 175 s and the unit
testbenches 87 s, among them the register block's and the sequencer's new
tests.
