..
   ----------------------------------------------------------------------------
   r27_release.rst  Release 2.0 run from a clean clone
   ----------------------------------------------------------------------------

=========================================
r27: release 2.0 run from a clean clone
=========================================

Commit 1a0170f holds the memory port clock gates (run record r25) with ECO 1
in the RTL, and is the commit released as 2.0. It was cloned into a new
folder with an empty build folder, on a machine whose earlier build folders
were gone, and built with ``make signoff``, which takes both levels from RTL
to GDS, writes the lane's views, signs off the lane and the quad with
``--release``, and runs the power report by group, the own checks and the
hand-off. The run took 41.2 minutes on 15 cores and ended with exit status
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

The release bars leave nothing in ``signoff/pending``. The quad's run held
its three goals (sustained margin 0.416, die area 75,798 um2, power
247.6 mW of at most 258) and the record check against ``runs/signoff.csv``
(47 of 47 items); the lane held its two (die area 13,040 um2, power
44.98 mW of at most 48) and its record check (18 of 18).

=====================================  ===========
Step                                   Minutes
=====================================  ===========
Both levels to GDS, lane views         3.3
Sign-off of the lane, ``-j 12``        7.4
Sign-off of the quad, ``-j 12``        26.3
Power by group and own checks          3.6
Hand-off views and read-back           0.6
=====================================  ===========

1 First attempt
===============

The first clean clone, of commit b2858c3, stopped in the quad's sign-off.
Every run of the quad bench failed at time 0::

    fail run/test=workload: BENCH FAIL: 4 errors, after: ERROR at 0.000 ns: build/eco1/src/cases/workload.ops.hex holds no operations

The bench is release 1.1's with ECO 1's bench changes, and its default case
folder is the one into which release 1.1's ECO build copied the case files.
The main line no longer writes that folder, and nothing passed ``+cases``,
so the bench, coverage, mutant, gate-level, power and drop checks of the
quad failed; the lane had passed (29 checks). The run was stopped. Commit
1a0170f names ``tests/cases`` in every run of ``designs/quad.json`` and in
the power workload, and takes the lane workload recorder's and
``scripts/lane_latencies.sh``'s runs from there. Before the second clone,
``--only bench,coverage`` on the quad gave the same bench figures as r25,
``--only power`` on the first attempt's layouts gave 247.6 mW, and the lane
workload and lane latency checks passed.

Runs r24 and r25 had read the default folder, left over in their build
folder from release 1.1's ECO build. Its files are release 1.1's
``tests/cases`` with ECO 1's ``chaining`` case, and they equal today's
``tests/cases`` but for the first comment line of the four ``chaining``
files, which names the generator's old path (compared from commit 54d748f's
files). The figures of r24 and r25 therefore stand, and this run repeats
them.

2 Figures
=========

Every figure of both sign-off reports equals r25's but the simulation
times: lane setup +39.6 ps at SS and hold +7.9 ps at FF, quad +45.8 and
+10.6 ps, 44.98 mW and 247.6 mW at the workload, drop 0.21% and 0.23% in
the lane and 1.57% on VDD and 1.53% on VSS in the quad, 29,457 and 40,776
cells synthesized, cell area 5,492.9 and 7,694.3 um2, coverage 100% and
99.8% of lines, mutants 100% and 80% in the lane, 90% and 85% in the quad,
with the same survivors. The own checks repeat r25's: flat timing +38.2 ps
setup and +5.5 ps hold, flat register skew 34.2 ps at SS and 35.1 ps at FF,
SLVT 0%, starting utilization 56.7% and 56.2%, leads at the 80 memory clock
pins 48.6 to 79.3 ps at SS and 38.9 to 55.7 ps at FF, worst hold at the
memory inputs +17.2 ps at FF, worst setup at a gate's enable +205.6 ps at
SS. The power by group is r25's table.

``build/handoff/MANIFEST`` lists 19 views with their sizes and SHA-256 sums,
and the read-back of every view agreed.

3 Mutant proofs
===============

``make mutant-proofs THREADS=3`` ran at commit 29d818e, whose RTL is the
release's, beside the first attempt, and ended with 11 of 11 as expected in
18.5 minutes (``tests/mutants/README.rst`` has the table):

============  ==============  ==========  =======
Entry         Scope           Result      Seconds
============  ==============  ==========  =======
lane_94       lane_forward    differ      10
lane_gate     lane_forward    differ      10
lane_109      lane_store      equal       121
lane_92       lane_store      differ      133
quad_18       memory          equal       9
memory_gate   memory          differ      13
quad_91       quad_store      equal       10
quad_11       quad_store      differ      7
quad_gate     quad_store      differ      6
quad_95       quad_lanes      equal       622
quad_95n      quad_lanes      differ      169
============  ==============  ==========  =======

Quad 18, the read gate of lane 1's bank 7 held open, is proved equal with
the memory's model read as RTL. Lane 91, 105 and 106 and quad 22, 28 and 109
stay open. After the release run, the two open entries of ``proofs.txt``
that had been tried on release 1.0's RTL were run by name on the gated RTL
and again ended without an answer, which the target reports as FAIL:

============  ==============  ==========  =======  ==========================
Entry         Scope           Result      Seconds  Commit
============  ==============  ==========  =======  ==========================
lane_105      lane_forward    undecided   1,095    1a0170f, checker
quad_22       seq             undecided   1,711    c2ff28d, PDR frame 3
============  ==============  ==========  =======  ==========================

4 Continuous integration
=========================

``.ci/run`` in a clean clone of commit 961b7af (the release with the mutant
notes after it) with an empty home, on 15 cores, passed 16 of 16 steps in
9.1 minutes (547 s). The quad's mutant check took 546 s, the quad's
function checks 132 s, the memory gate proof 163 s, the lane latency probes
176 s and the quad's flow through detailed placement 102 s. With no
``../shared`` beside the clone, the sign-off command's lock step reported
nothing to compare (``LOCK N/A``) and passed. The lock was compared in the
release run, whose clone stood beside the locked files (lock item, 3 of 3
at each level), and ``signoff lock`` in the working copy gave LOCK PASS
(19 files).

5 Not run or not checked
========================

The points that r25 lists hold for this run too: the memories have a
typical timing view only, so the leads, the hold at their inputs, their
power and the drop are estimates; the kit has no LVS deck, so LVS traced
metal to the cells' pins without extracting devices; no antenna rules.
The DRC deck ran on a sample of windows, 36 of the lane's 150 and 153 of
the quad's 765, as in every earlier run.
