..
   ----------------------------------------------------------------------------
   r16_signoff.rst  Sign-off of both levels at three pipes
   ----------------------------------------------------------------------------

===========================================
r16: sign-off of both levels at three pipes
===========================================

The sign-off command ran whole on the layouts of r15, one run at a time, in a
clean checkout of the commit named for each level, with ``--record``. The
lane's run adds the lane's port-level bench (commit 0294046) as an extra
bench.

Lane
====

The lane's run at commit 59a8c20 passed all 27 checks in 12.5 minutes with
twelve threads (``build/signoff/lane/report.json``).

::

    PASS  mutants      2 of 2 items passed, 629 s
    PASS  ir           2 of 2 items passed, 747 s
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===============  ===============  ===============
Figure                                 Limit            r14              r16
=====================================  ===============  ===============  ===============
Setup slack, SS                        0 ps or more     +36.1 ps         +39.3 ps
Hold slack, FF                         0 ps or more     +11.4 ps         +7.8 ps
Static drop, VDD and VSS               0.5%             0.32%            0.32%, 0.32%
Coverage, lines and branches           90%              100%, 100%       100%, 100%
Mutants, all                           85%              86.7%            100% (30 of 30)
Mutants, control                       70%              55%              80% (16 of 20)
Power, workload window                 ..               62.8 mW          62.9 mW
Cells, synthesis                       60,000           29,398           29,409
=====================================  ===============  ===============  ===============

The port bench's generator was then changed so that every run reaches its
coverage points on every seed (commit c2f2c69; the gaps run had missed one
on seeds 9 to 12). The lane's whole run at commit c03ffdc passed all 27
checks again in 9.5 minutes, with the same figures and the same mutants
caught, and ``runs/signoff.csv`` did not change.

The worst setup path runs inside pipe 2's multiplier, from the first
execute stage's significand to the product register. The worst hold path at
FF runs from pipe 0's result register into the scan input of an operand
buffer flop; it is thin (+7.8 ps) but has no fix pending.

The port bench catches mutants 92, 95, 96, 99, 100, 9, 19 and 27 of this
draw. Four control mutants survive: 91, 105 and 106 only open a pipe's clock
gate in more cycles, so that idle stage registers take new values that no
legal command forwards, and 109 changes the store buffer's half select for a
forwarded result, which the command word does not allow for the store
buffer. None of them was proved equivalent. The sign-off command notes that
the lane's own bench (the quad bench) alone catches 90% of all mutants and
55% of the control mutants; that is the figure that binds at a release run,
where an extra bench does not count.

The RTL-to-netlist proof is not complete: 171 of 20,721 compare points, FMA
product bits, rest on 20,000 random cycles. DRC ran on 36 of the die's 150
windows; 21,280 markers in 11 rules that stock blocks also break are not
judged. ASAP7 has no LVS deck, so the LVS check traces metal to the cells'
pins and extracts no devices.

Quad
====

The quad's run at commit bbb616c, which adds only the lane's run record,
read the layout of r15 with the lane's views and GDS, and passed all 29
checks in 33 minutes with twelve threads. A trial run at commit 08b31f2 on
the same layout had failed only where it had to: the levels check (no
passing lane run yet), the record (no recorded three-pipe run) and a pending
row for the quad's mutants that no longer failed.

::

    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1433 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===============  ===============  ===============
Figure                                 Limit            r14              r16
=====================================  ===============  ===============  ===============
Setup slack, SS, functional            0 ps or more     +34.6 ps         +28.2 ps
Hold slack, FF                         0 ps or more     +10.7 ps         +10.3 ps
Static drop, VDD and VSS               2.5%             1.43%, 2.43%     1.44%, 2.43%
Coverage, lines and branches           90%              passed           99.8%, 98.1%
Mutants, all                           85%              83.3%            93.3% (28 of 30)
Mutants, control                       70%              met              85% (17 of 20)
Sustained FMAs per cycle (bench)       11               11.42            11.42 (margin 0.416)
Register comparison with the RTL       all              1,106 differ     7,884 of 7,884
Gate-level runs                        all pass         failed           24 of 24
Power, workload window                 ..               ..               320.7 mW
Cells without buffers, ties (top)      42,000           ..               40,358
=====================================  ===============  ===============  ===============

The worst setup path runs from the sequencer's register ``rel_read_q`` to
the operation queue's fill register. The worst hold path at FF runs between
two store path station registers through a scan input. DRC ran on 153 of the
die's 765 windows; 323,684 markers in 16 rules that stock blocks also break
are not judged. The drop figure of VSS (2.43% against 2.5%) has little
margin.

Own checks
==========

``make own-checks`` ran on the netlists and parasitics of both sign-off runs
and passed every check.

=====================================  ===============  ===============
Check                                  Limit            r16
=====================================  ===============  ===============
Flat setup, SS, both modes             0 ps or more     +28.0 ps
Flat hold, FF, both modes              0 ps or more     +7.8 ps
Flat register skew, SS and FF          62.5 ps          41.8, 36.3 ps
Lane register skew, SS and FF          62.5 ps          31.2, 22.9 ps
Scan shift, chains                     all              16 of 16 (quad), 3 of 3 (lane)
Flops per chain                        3,000            2,098 (lanes), 2,608 (strip)
Four-state reset, RTL and netlist      no unknown       pass at both levels
Starting utilization, lane and strip   50 to 62%        56.7%, 56.2%
SLVT share                             35%              0%
Fixed latencies, every lane            interface        all held
=====================================  ===============  ===============

Mutant survivors of the quad
============================

Five mutants survive the quad bench. None was caught by a new test, and the
bench is unchanged. The equivalence checker was run on three of them, from
reset with three reset cycles and ``scan_en`` low, with scripts and wrappers
that are not part of the repository:

============  ==================================================  ==========================================
Mutant        Change                                              Finding
============  ==================================================  ==========================================
108           ``extra_line_mask_q`` of the store path keeps its   equal to the original, proved on the store
              value through a reset                               path module alone
90            ``st_link_up`` taken as high in the store path's    differs on the module alone; equal in a
              credit input                                        hand-written model of the quad's link
                                                                  registers around it
94            command bit 3 (``st_en``) stuck at 1 at the lanes   equal in a hand-written model of the
                                                                  command and store stations around it
28            lane 1's reset station never resets                 not shown at the ports: a reset leaves the
                                                                  register contents undefined, and the lane
                                                                  drains on idle commands before the first
                                                                  operation; no proof
21            one bit of the sequencer's read table lost          not reached: no bench run, and none of
                                                                  about 190,000 generated programs in the
                                                                  cycle model, booked that column; the
                                                                  proof ended without an answer
============  ==================================================  ==========================================

The proofs of 90 and 94 hold only as far as the hand-written models of the
surrounding quad logic are right. Mutant 21 stays an open survivor.
