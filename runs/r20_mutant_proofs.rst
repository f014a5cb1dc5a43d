..
   ----------------------------------------------------------------------------
   r20_mutant_proofs.rst  Proofs of the surviving mutants
   ----------------------------------------------------------------------------

====================================
r20: proofs of the surviving mutants
====================================

The release run r19 left four survivors in the lane's mutant check (91, 105,
106, 109) and five in the quad's (21, 28, 90, 94, 108). Earlier proofs of
quad 90, 94 and 108 used scripts outside the repository and hand-written
models of the quad logic around them. None of the survivors can be shown by
an input that the interface allows, so each was taken to a proof in its RTL
surroundings, with ``make mutant-proofs`` (``tests/mutants/README.rst``
holds the method, the scopes and the analysis of each mutant).

The equivalence checker pairs registers by equality, and gave no answer on
lane 105 (1,112 s), lane 109 (572 s) and quad 90 (870 s), whose equalities
rest on an implication between registers, such as a data register that
matters only while a valid bit is set. For those the target builds a miter
of both RTL copies with Yosys and proves it with ABC's induction (PDR),
from registers at zero with the reset as a free input. Modules that the
equality does not depend on are boxed, which leaves their outputs free and
can only add behaviour. The lane proofs keep the lane's command-word rules
of the plan (section 4.2 and 4.3) in a wrapper.

The table gives each survivor's finding before and after.

======  =====  ============================================  ==================================  ==================================
Number  Level  Change                                        Before (r16, r19)                   After (r20)
======  =====  ============================================  ==================================  ==================================
91      lane   gate of pipe 1 opens outside reset            open, no analysis                   open, analysis; not run
105     lane   gate of pipe 0 always open                    open, no analysis                   open; no answer from either engine
106     lane   gate of pipe 2 always open                    open, no analysis                   open, analysis; not run
109     lane   store capture ignores the half's source       open, no analysis                   equal, whole lane (106 s)
21      quad   read table drops a bank 4 offer               open, not reached                   open; no answer in 1,200 s
28      quad   lane 1's reset station never resets           open, analysis                      open, analysis; not run
90      quad   credit counts while the link is down          equal in a hand-written model       equal, quad with boxes (7 s)
94      quad   every lane store station always enabled       equal in a hand-written model       equal, quad with boxes (558 s)
108     quad   merge registers reset only by flush           equal on the store path module      open, analysis; not run
======  =====  ============================================  ==================================  ==================================

Mutant 108 was proved before on the store path alone. Its change reaches
the store buffer's write pins during the first reset cycle, so a proof that
compares the memories at their pins must fail in the quad. It and quad 28
would need a proof over memory contents, which was not attempted.

Four negative cases, one for each scope that proves a survivor, are
mutants that change an output, and every run must end not equal. They did:
lane 94 (checker, 11 s), lane 92 (miter, 113 s), quad 11 (miter, 7 s) and
``st_en`` inverted at lane 0 (miter, 157 s). The target also failed, as it
must, on a recipe that matched nothing and on an empty selection.

The whole target ran 7 entries, 7 as expected, in 16 minutes on the files
of commit 99fd15e, and again at commit b0a3d6a in 20.5 minutes beside a CI
run, with the same verdicts. It runs outside CI. Six survivors stay open (lane 91, 105, 106,
quad 21, 28, 108). The lane's mutant figures at the release bars are 100%
and 80% and the quad's 93.3% and 85% with them counted as survivors.
