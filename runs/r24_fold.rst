..
   ----------------------------------------------------------------------------
   r24_fold.rst  Sign-off of the RTL with ECO 1 folded in
   ----------------------------------------------------------------------------

===================================================
r24: sign-off of the RTL with ECO 1 folded in
===================================================

ECO 1's RTL patch is now part of ``rtl/`` and its bench patch and cases part
of ``tb/`` and ``tests/cases`` (commit de351f9), because the fix of cases E1
and E3 of the design review stays in every later release. The ECO's
configuration, its frozen table and its patches left the main line, and the
quad is again synthesized, placed and routed from RTL. The unit benches of
the load path, the store path and the operation input follow the folded link
rules (ec57b6c). This run is the state before the memory clock gates.

The run was ``make signoff SIGNOFF_FLAGS=--record`` at commit ec57b6c on the
layouts of that commit (lane unchanged from release 1.0, quad rebuilt from
the folded RTL), 61.0 minutes on 15 cores. The lane gave SIGNOFF PASS (28
checks). The quad failed one item of one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 417 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: vrst_n
   SIGNOFF FAIL quad (not signed off): 28 passed; failed: electrical

The detailed placement stage puts a buffer on every port, but a later
``repair_timing`` rebuffered the net of ``vrst_n`` and left the AND gate of
the reset synchronizer's test bypass on the port itself. The flow now checks
after the clock tree and after routing that every signal port meets buffers
only (c576391), and stops otherwise. The check fails on this layout and
passes on the layouts of run r25. Of the own checks, scan shift, four-state
reset, flat timing and the fixed latencies in every lane passed, and the
targets failed on the flat register skew at SS, 63.0 ps against 62.5 ps
(32.3 ps at FF). The lane workload trace check did not run: the fold left
``QUAD_DESIGN`` exported empty, which the recorder read as the project's
root folder and stopped on. The summary of ``make own-checks`` lists only
the verdict lines of the reports, so the missing check showed only in the
target's exit status. Both are mended for run r25: the recorder takes the
quad's design file when the variable is empty, and the summary prints a
failure for any check that leaves no verdict. The hand-off views read back
clean.

Every bench figure of the quad in ``runs/signoff.csv`` equals that of
release 1.1 (``quad_eco1``), the mutant survivors are the same (quad 21, 28,
91, 95, 109 and lane 91, 105, 106, 109), and only the layout figures moved:

======================  ==================  ==================
Figure                  Release 1.1 (r22)   Folded, r24
======================  ==================  ==================
Quad setup at SS        +28.2 ps            +37.7 ps
Quad hold at FF         +10.3 ps            +10.0 ps
Quad cells synthesized  40,561 + 62 ECO     40,827
Quad cell area          7,652.9 um2         7,618.7 um2
Wire length             394,694 um          380,651 um
Quad power              320.7 mW            320.8 mW
Drop, VDD and VSS       2.19%, 1.95%        2.19%, 1.95%
Lane                    unchanged           unchanged
======================  ==================  ==================

The power check's instance list, read by group with ``scripts/power_groups.py``
(``make power-groups``), gives the reason for the memory clock gates that
follow. The memories take 36.1 mW of the lane's 62.9 mW in the kit's model
and the limits add 12.0 mW, so 48.1 mW of each lane are memory power, and the
four lanes are 251.7 mW of the quad's 320.8 mW:

.. code-block:: text

   Workload power of the lane by group
   Group                              Instances        mW   Share
   memories                                   8     36.13   57.4%
   other clock gates                        109      0.10    0.2%
   clock tree                               722      1.98    3.1%
   registers                               6294      4.96    7.9%
   logic                                  27732      7.76   12.3%
   memories, added by the limits              8     12.00   19.1%
   total                                 169511     62.91  100.0%

   Workload power of the quad by group
   memories                                   8     35.85   11.2%
   clock tree                               273      3.25    1.0%
   registers                               7884      9.41    2.9%
   logic                                  47215      8.60    2.7%
   blocks                                     4    251.66   78.5%
   memories, added by the limits              8     12.00    3.7%
   total                                 382252    320.77  100.0%

Each bank draws 4.52 mW in the model, of which 4.31 mW is internal power.
The model charges 1.345 pJ on each edge of either clock whatever the
enables, 2.15 mW a clock at 800 MHz, while the workload reads a bank in about
69% of the cycles and writes it in about 31%. Clocking each port only when
it is enabled should save about 2.2 mW a bank, 17 mW a lane and 70 mW in the
quad. The other groups are judged on the gated design in run r25.
