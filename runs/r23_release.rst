..
   ----------------------------------------------------------------------------
   r23_release.rst  Release 1.1 run from a clean clone
   ----------------------------------------------------------------------------

=========================================
r23: release 1.1 run from a clean clone
=========================================

Commit 54d748f holds ECO 1 (run record r22) with its documents, and is the
commit released as 1.1. It was cloned into a new folder with an empty build
folder and built with ``make signoff``, which takes both levels to GDS,
applies the ECO to the quad, signs off the lane and the quad after ECO 1
with ``--release``, and runs the own checks and the hand-off from the
ECO'd quad. The run took 69.5 minutes on 15 cores and ended with exit
status 0::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quad_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS: scan shift
    PASS: four-state reset
    PASS: flat timing
    PASS: lane latencies, 12 runs with probes in every lane, logs in build/checks/lanes
    PASS: targets
    PASS: lane workload, lane_workload.trace.hex lane_workload.window.hex in tests/cases regenerate exactly
    PASS: read-back

The quad's run included the frozen check against release 1.0's routed quad
(10 of 10 items, 60 excepted removals), the ECO's goals (7 of 7) and the
record check against ``runs/signoff.csv`` (47 of 47 items). The table gives
the time of each step.

=====================================  ===========
Step                                   Minutes
=====================================  ===========
Both levels to GDS, lane views, ECO    7.3
Sign-off of the lane, ``-j 12``        13.0
Sign-off of the quad, ``-j 12``        41.9
Own checks                             6.3
Hand-off views and read-back           1.0
=====================================  ===========

Every figure of the quad's report equals that of the whole run of r22 but
the bench's own simulation time, and the lane's figures equal those of
release 1.0 (r19 and r21). The hand-off ``MANIFEST`` lists the same sizes
and checksums as the views written from the ECO'd quad of r22. The figures
are those of the table in r22: quad setup +28.2 ps at SS and hold +10.3 ps
at FF, lane +39.3 and +7.8 ps, flat +28.0 and +7.8 ps, drop 2.19% on VDD
and 1.95% on VSS, 62 cells added, 60 removed, none moved or resized, 200
nets rerouted.

The release bars leave nothing in ``signoff/pending``. The points that r22
lists as unchecked hold for this run too. The run's step times are longer
than in r21 for the same lane, which was not looked into.
