..
   ----------------------------------------------------------------------------
   r10_quad_signoff.rst  Quad signed off
   ----------------------------------------------------------------------------

====================
r10: quad signed off
====================

Two changes followed r09. The quad's M7 straps became 0.544 um every 2.7 um,
within the kit's M7 width table, in place of 0.816 um every 5.4 um (commit
424b6cb). The bench gained a sequence in which a result is consumed by an
FMA whose other two sources are equal, and vrst_n pulses across CTRL writes
(commit 3a0118c). A run of the drop and DRC checks alone on the rebuilt quad
passed first (drop 2.00% and 2.16%, no M7.W.2 marker). The whole run of
commit f7d0a8c on that layout took 26.4 minutes::

    PASS  mutants      2 of 2 items passed
          control: 75 % (at least 70), 15 of 20 caught
    PASS  ir           drop/VDD: 2.002 % (at most 2.5), 14 mV at u_lane1
                       drop/VSS: 2.157 % (at most 2.5), 15.1 mV at u_lane2
    PASS  drc          3 of 3 items passed
    PASS  levels       vpu_lane: build/signoff/lane/report.json says PASS
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

The lane's passing run of r09 judged the same lane GDS. The figures are
recorded in ``runs/signoff.csv``.

==================================  ===============  ===============
Quad figure                         r09              r10
==================================  ===============  ===============
Setup slack, SS                     +46.9 ps         +50.4 ps
Hold slack, FF                      +10.5 ps         +9.9 ps
Static drop, VDD and VSS            2.467%, 2.492%   2.002%, 2.157%
DRC markers judged                  105 (M7.W.2)     0
Control mutants caught              13 of 20         15 of 20
Coverage, lines and branches        99.74%, 98.35%   99.74%, 98.35%
Power on the workload, TT           280.7 mW         280.8 mW
Cell area                           4,531.1 um2      4,559.6 um2
==================================  ===============  ===============

The project's own checks on the netlists and parasitics of this run
(``make own-checks``) all passed: scan shift through all 12 chains,
four-state reset, flat timing (setup +43.6 ps at SS, hold +9.3 ps at FF) and
the targets, with a flat register skew of 58.9 ps at SS (limit 62.5) and
37.0 ps at FF. The lanes' registers sit at 338.7 to 377.5 ps and the strip's
at 379.2 to 397.6 ps at SS, so the margin on skew is 3.6 ps.

Five control mutants survive. Four change nothing at the ports, by reading of
the RTL: a flight counter slot cleared every cycle (93), the link-up term
beside a credit register that the same reset qualifies (94), the store
stations' clock-gate enable (98) and one operand buffer's enable, which the
slot and source fields already imply (105). The fifth (99) shortens the drain
after a reset or link restart from 16 to about 8 cycles; data and order stay
the same, and the interface sets no lower bound on that wait. The bench
checks no latency of the first operation after a reset or link restart,
which the interface now excludes from the fixed bounds.
