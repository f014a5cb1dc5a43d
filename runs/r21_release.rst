..
   ----------------------------------------------------------------------------
   r21_release.rst  Release 1.0 run from a clean clone
   ----------------------------------------------------------------------------

=========================================
r21: release 1.0 run from a clean clone
=========================================

Release run r19 was made on commit 9d9d0d1, before the integration notes,
the mutant proofs and the README's release section were committed. Commit
f808a50 holds all of them and leaves the RTL, the benches, the constraints,
the flow and the sign-off configuration as they were, and it is the commit
released as 1.0. It was cloned into a new
folder with an empty build folder and built with ``make signoff`` in the
same way. The run took 58.3 minutes on 15 cores and ended with exit status
0::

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
Both levels, RTL to GDS, lane views    5.4
Sign-off of the lane, ``-j 12``        8.9
Sign-off of the quad, ``-j 12``        39.5
Own checks                             3.7
Hand-off views and read-back           0.8
=====================================  ===========

The quad's sign-off took ten minutes longer than in r19 on the same inputs.
The run's time was not broken down.

Every figure of both sign-off reports repeats that of r19 to its last
digit, except the bench's own simulation time. The own checks printed the
same lines, and the hand-off ``MANIFEST`` is the same file, so the views
have the sizes listed in r19 and the same checksums. The table of r19
compares the figures with r16, and its notes on what was left unchecked
hold for this run too.
