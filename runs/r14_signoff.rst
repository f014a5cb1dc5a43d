..
   ----------------------------------------------------------------------------
   r14_signoff.rst  First sign-off runs at three pipes
   ----------------------------------------------------------------------------

=======================================
r14: first sign-off runs at three pipes
=======================================

The sign-off command ran whole on the layouts of r13: the lane at commit
f5f0b59 and the quad at commit b9bbc1a, which adds only the bump sources of
the wider quad (``scripts/bump_sources.py``). Ten threads, one run at a time.

Lane
====

The lane's run passed 26 checks and failed one, in 23 minutes.

::

    FAIL  mutants      1 of 2 items passed, 1251 s
            fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL lane (not signed off): 26 passed; failed: mutants

=====================================  ===============  ===============
Figure                                 Limit            Lane
=====================================  ===============  ===============
Setup slack, SS                        0 ps or more     +36.1 ps
Hold slack, FF                         0 ps or more     +11.4 ps
Clock skew at the registers            ..               19.8 ps
Static drop                            0.5%             0.32%
Coverage, lines and branches           90%              100%, 100%
Mutants, all                           85%              86.7% (26 of 30)
Mutants, control                       70%              **55% (11 of 20)**
Power, workload window                 ..               62.8 mW
Cells, synthesis                       60,000           29,398
Die                                    ..               13,040.4 um2
=====================================  ===============  ===============

The control survivors are listed in ``signoff/pending``. Four of them (92,
96, 99, 109) change the half select or the enable with which an operand or
store buffer captures a bank word, which the quad bench's data checks should
see; why they survive was not worked out in this run. The others touch reset
values, a pipe stage's valid bit and the pipes' clock-gate enables.

The RTL-to-netlist proof is not complete: 171 of 20,721 compare points, FMA
product bits, rest on 20,000 random cycles.

Quad
====

The quad's run read the layout of r13 with the lane's views and GDS of the
lane's run. When this record was written it had passed the checks below and
failed three, DRC had passed (153 of 765 windows, 0 judged markers), and its
levels check had not ended.

::

    FAIL  gatesim      0 of 24 items passed, 782 s
            fail synth/test=workload: fails from seed2: %Error: vpu_lane_write.sv:224:
            Assertion failed in vpu_quad_tb.dut.u_u_lane2.u_write.g_bank[7].single_writer
    FAIL  rtl          5 of 6 items passed, 2075 s
            fail registers: 1106 of 7610 registers' next states differ from the RTL
    FAIL  mutants      1 of 2 items passed, 2497 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

=====================================  ===============  ===============
Figure                                 Limit            Quad
=====================================  ===============  ===============
Setup slack, SS, functional            0 ps or more     +34.6 ps
Hold slack, FF                         0 ps or more     +10.7 ps
Static drop, VDD and VSS               2.5%             1.43%, 2.43%
Passed                                 ..               size, structure, design, placement,
                                                        crossings, equiv, grid, bench, slack,
                                                        corners, coverage, macros, power, lvs,
                                                        routing, ir, drc
=====================================  ===============  ===============

The gate-level failure is a fault of a check, not of the design: the lanes'
RTL checks in the quad's gate-level runs waited for reset on a one-bit guard
that a random start can set, and fired at 2 ns, before any reset. They now
wait for a 32-bit mark that only a reset loads (commit 7894323); the
gate-level check run alone on that commit passes all 24 runs. The register comparison fails in the sequencer, where synthesis
merged or renamed copies of stage-2 registers; the equivalence check of the
same netlists passed, and the cause was not worked out in this run.

The project's own checks ran on these netlists and parasitics: flat timing
+32.0 ps at SS and +10.7 ps at FF in both modes, the four-state reset, the
lane latencies in all four lanes and the targets pass (flat skew 58.7 ps at
SS, 29.7 ps at FF, against 62.5). The scan shift passes through all chains,
but the check fails on the lane's chains of 3,147 flops against 3,000.
