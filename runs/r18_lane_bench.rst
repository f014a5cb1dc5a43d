..
   ----------------------------------------------------------------------------
   r18_lane_bench.rst  Lane's own bench at the release bars
   ----------------------------------------------------------------------------

=============================================
r18: the lane's own bench at the release bars
=============================================

A release run counts only the bench that ``designs/lane.json`` names. Until
now that was the quad bench, which reaches the lane as ``dut.u_lane0``, and
the port-level bench stood beside it as an extra bench. The whole lane run
with ``--release`` on the layouts of r16 (commit cc65bae) failed one check::

    FAIL  mutants      1 of 2 items passed, 1018 s
            fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL lane (not signed off): 27 passed; failed: mutants

The quad bench drives only what the sequencer sends, so the lane's command
station, store capture and pipe valid bits see few of their combinations.

The port-level bench became the lane's own bench. Its workload run replays
the traffic that lane 0 sees in the quad bench's workload run, so the lane's
power and drop still come from the sustained workload. The recording runs
the quad bench with ``tb/vpu_tb_lane_record.sv`` around it, in four states,
and ``tests/gen_lane_workload.py`` writes the inputs, the recorded store
station words and the kernel window into ``tests/cases``
(7,088 cycles, kernel from edge 479 to 4,109). The replay drives the inputs
at each falling edge and compares every output word with the recording.
Feedthroughs are compared every cycle and the store station in 6,785 of the
7,088 cycles (the other 303 are still unknown in the four-state recording).
Lane 0 starts 2.854 FMAs per cycle in the window, a quarter of the quad's
11.416. ``make lane-workload-check`` records again and compares the files;
an edited digit in the trace made it fail, and an edited store word made the
replay fail at that cycle.

Without the quad bench, mutant 11 (a stuck bit in pipe 1's lower BF16 half)
survived, because the directed run's cancellation cases used BF16 on pipe 2
only. They now give each pipe both formats and both rounding modes
(12 cases). The quad bench cannot stay as an extra bench, because an extra
bench must have the lane as its top.

The table compares the lane's mutant and coverage figures.

=====================================  ==================  ==================  ===========
Lane, own bench only                   All mutants         Control mutants     Coverage
=====================================  ==================  ==================  ===========
Quad bench (r16 layouts, cc65bae,      27 of 30 (90%)      11 of 20 (55%)      100, 100%
``--release``)
Port bench, before the cancellation    29 of 30            16 of 20            100, 100%
cases
Port bench (r18, 82f6911)              30 of 30 (100%)     16 of 20 (80%)      100, 100%
Bars                                   26 of 30 (85%)      14 of 20 (70%)      90%
=====================================  ==================  ==================  ===========

The whole lane run of commit 82f6911 gave SIGNOFF PASS with 28 checks, and
the same layout figures as r16 (setup +39.3 ps at SS, hold +7.8 ps at FF,
62.914 mW, drop 0.325% on VDD and 0.316% on VSS). It was run with
``--record``, which a release run cannot be, and the record now holds the
replay's figures in place of the quad bench's. Coverage counts 231 lines and
50 branches.

The five runs take about 0.3 s in all, against 4.7 s for the quad bench's
twelve. Survivors 91, 105 and 106 change only when a pipe's clock gate
opens, and show at the ports only if a command reads a pipe's result
register after the pipe has gone idle, which section 4.3 of the plan leaves
undefined. Survivor 109 needs a forwarded result in the store buffer, which
section 4.2 of the plan does not allow. No test was added for them. The
equivalence proofs of run record r19 answer them.

The lane's port bench does not check ``scan_out``, and the recording must
be made again after any change to the strip's RTL or the quad bench, which
``make lane-workload-check`` shows as a failure.
