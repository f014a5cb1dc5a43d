..
   ----------------------------------------------------------------------------
   r28_release.rst  First release run of the RTL repairs from a clean clone
   ----------------------------------------------------------------------------

=============================================================
r28: first release run of the RTL repairs from a clean clone
=============================================================

Commit 1845d75 holds two RTL repairs of release 2.0, each with a unit test
that fails before it (design review, rows F1 and F2):

* F1, the ``vclk`` register handshake. A ``CTRL`` write answered ERROR
  around a short ``vrst_n`` pulse could take effect after the release,
  because the ``hclk`` side could launch a request into a ``vclk`` domain
  already in reset, which then took it after the release. The ``vclk`` side
  now comes up only once the ``hclk`` side reports through ``reset_seen``
  that it has seen the reset, holds no request and has waited out its
  guard, and the ``hclk`` side launches only after ``domain_up`` has been
  high for six cycles (commit e494b6f; plan, section 10).
* F2, the ``STALLS`` event. The sequencer formed the stall event from the
  queue head alone, so a load or store held alone in the second issue stage
  was not counted. The event now counts an operation held in either issue
  stage (commit e494b6f).

The unit tests were committed before the repair (1177030, fa035b0). Run
with ``scripts/unit_tests.sh ahb_regs seq`` on the RTL before it (commit
fa035b0) they fail, and on the repaired RTL (commit 03d1765, whose RTL is
e494b6f's) they pass:

=============================================  ==================  ==================
Unit test run                                  Before (fa035b0)    After (03d1765)
=============================================  ==================  ==================
Register block, writes across short pulses     49 of 846 landed    0 of 846
  (default clocks)                             after ERROR
Register block, writes cut behind an access    35 of 360           0 of 360
  (default clocks)
Same, ``+late_sync``                           46 of 846,          0, 0
                                               39 of 360
Same, ``+vclk_ps=2600 +late_sync``             6 of 846, 0 of 360  0, 0
Sequencer, load held alone (``+held=load``)    0 of 200 cycles     200 of 200
Sequencer, store held alone (``+held=store``)  0 of 200 cycles     200 of 200
=============================================  ==================  ==================

1 Layout
========

The repairs add registers and a synchronizer to the strip, so the quad was
laid out again from synthesis. The lane's RTL is unchanged and its layout
repeats release 2.0's to the last figure. An ECO on the routed quad was not
used: the change adds flip-flops to the clock tree and scan chains and a
new crossing, and a new run of the quad takes minutes.

The first layout of the repaired RTL stopped in the clock tree stage: four
of the strip's memories were left outside the reach of the lead trim, the
worst 39.7 ps short of its lead, because the tap search found no tree
buffer within its span. Commit ae3d1f0 lets the stage measure such a memory
on the nearest tree buffers (a wider search, ``tap_search_span`` and
``tap_search_nodes`` in the level settings). The strip's memories then lead
by 60.6 to 76.1 ps; the lane is not searched and is unchanged.

2 Release run
=============

Commit 1845d75 was cloned into a new folder with an empty build folder and
built with ``make signoff``. The run took 87.8 minutes on 15 cores, beside
other work, and ended with exit status 2::

    SIGNOFF PASS lane: 29 passed
    SIGNOFF FAIL quad: 28 passed; failed: crossings, record

* crossings: the slave's new ``reset_seen`` register was not listed among
  the synchronized crossings of ``signoff/quad.toml``. Listed in 764cd41.
* record: 16,508 excepted endpoints against 16,500 in ``runs/signoff.csv``,
  since the new registers add endpoints to the exceptions. Renewed by run
  r29.

Every other check of both levels passed, and so did the own checks and the
hand-off read-back. The quad's mutant check passed its bars; its survivors
are those of release 2.0 (18, 22, 28, 91, 95, 109) and quad 105, the slave's
``reset_seen`` raised without the guard (mutant notes, section 5.5).

===============================  ===============  ===============
Figure                           Release 2.0      r28
===============================  ===============  ===============
Lane setup, hold                 +39.6, +7.9 ps   +39.6, +7.9 ps
Quad setup, hold                 +45.8, +10.6 ps  +28.3, +10.8 ps
Flat setup, hold (own check)     +38.2, +5.5 ps   +27.8, +7.9 ps
Lane power                       44.98 mW         44.98 mW
Quad power                       247.60 mW        247.47 mW
Quad synthesized cells           40,776           40,767
Quad cell area                   7,694.3 um2      7,618.6 um2
Quad timed endpoints             35,553           35,572
Sustained margin                 0.416            0.416
Bench stall cycles               104              104
===============================  ===============  ===============

The quad's worst setup path moved with the new layout; it stays inside the
period with 28.3 ps to spare. The flat timing's memory clocks: leads 55.3
to 87.7 ps at SS and 38.9 to 56.1 ps at FF, worst hold at the memory inputs
+17.2 ps at FF, worst enable setup at the gates at SS: load path read
+183.5 and write +457.3 ps, store path read +335.8 and write +571.4 ps,
lane banks +734.4 and +797.3 ps.
