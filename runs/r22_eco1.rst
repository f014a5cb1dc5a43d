..
   ----------------------------------------------------------------------------
   r22_eco1.rst  ECO 1 of the quad, store credit at link-up
   ----------------------------------------------------------------------------

===============================================
r22: ECO 1 of the quad, store credit at link-up
===============================================

1 Cause
=======

A review of release 1.0's RTL against the interface document found that a
store credit pulsed in the cycle in which ``lr_link_up`` rises is lost. The
edge that samples both sets ``lr_link_up_q`` and the store path's
``credit_q``, but ``flush`` is one register later and still high in the next
cycle, so the credit count is cleared in the cycle that counts the credit. A
cache that grants one credit per free slot then keeps that slot reserved,
and with one slot the store link deadlocks. The bench's cache granted its
first credit a cycle after the rise, so no run reached the case.

Every other state that ``flush`` clears was then checked against the port
inputs sampled in the rise cycle and in the fall cycle, for drops of one,
two and three cycles, by reading the RTL and with a short directed
simulation. The operation queue, the sequencer's tables and pipes, the load
stages, the load-return rows, the merge stage, the strobe queue and the free
counts were found consistent: their inputs in those cycles are either gated
by ``flush`` or cannot come under the interface's rules. Three more faults
came from the same two-edge lag of ``flush`` behind the pin, and were
confirmed in simulation:

* a ``lr_credit`` pulse left one or two cycles after the fall, so after a
  drop of one or two cycles the cache counted 129 or 130 credits for 128
  rows;
* a store line read before the fall left after it, and after a short drop
  reached a cache of the new epoch without a credit;
* with a one-cycle drop ``op_ready`` was still high in the cycle in which the
  pin was high again, and the flush dropped the operation accepted then.

With a one-cycle drop the rise-cycle credit was also taken by a read that the
flush then cancelled. An FMA accepted at the fall edge is counted in
``FMAS`` though it is dropped. That is stated in the interface and not
changed.

2 Tests before the fix
======================

The ECO bench (``eco/quad_eco1_bench.patch``) adds to the ``link`` run the
credit in the rise cycle at start-up, after a drop in mid-traffic and after
drops of one and two cycles, drops of one and two cycles during the start-up
credits, while store lines leave, with ``op_valid`` held and with store
lines waiting, and a link-quiet monitor from the edge that samples the pin
low. On the RTL of release 1.0 (``make eco-sources ECO_RTL_PATCHES=``) the
``link`` run failed with 75 errors and the other eleven passed::

    FAIL  bench        15 of 16 items passed, 69 s
    ERROR at 3286.300 ns: link, cache after the quad: STATUS 00000007 shows 0 store credits, the cache has granted 1
    ERROR at 4535.625 ns: link traffic on the slot granted with the rise: 7 store lines never arrived, the cache holding 1 store credit out for them
    ERROR at 4664.375 ns: st_valid is high after lr_link_up fell
    ERROR at 11304.300 ns: link, 1-cycle drop with store lines waiting: STATUS 00000007 shows 0 store credits, the cache has granted 1
    link, 1-cycle drop in the start-up credits: 130 lr_credit pulses from the rise at edge 11466, expected 128
    link, 2-cycle drop in the start-up credits: 129 lr_credit pulses from the rise at edge 11909, expected 128
    link, 1-cycle drop with op_valid held high: 1 operations accepted from edge 14897, after the fall, to edge 14898

The last three lines are from the same bench beyond the 25 errors that the
sign-off log prints. With the fix all twelve runs pass, and every run other
than ``link`` gives the same log as before, figures included. The twelve
runs take 5.6 seconds together (4.3 seconds before).

The ``chaining`` run gained the store chain of case E2 (section 5).

3 Patch
=======

``eco/quad_eco1_rtl.patch`` changes the quad, the store path and the load
path:

* The store credit count clears on the sampled ``lr_link_up`` instead of
  ``flush``, so a credit in the rise cycle counts and one in the fall cycle
  is dropped, and it counts only reads that go.
* ``lr_credit``, ``st_valid``, ``st_strb``, ``st_last`` and ``op_ready`` are
  loaded only while both the pin and its sampled register are high, so
  nothing leaves after the edge that samples ``lr_link_up`` low.

The next state of 20 registers changes: the eight bits of the credit count,
``st_valid_q``, the eight bits of ``st_strobe_q``, ``st_last_q``, the load
path's ``credit_q`` and the operation input's ``ready_q``. The interface
states the new rules (sections 4 and 5).

4 ECO
=====

The patched RTL is synthesized with the frozen script. ``eco_cones.py``
simulates both netlists from the same random values at registers, ports and
macro outputs, and finds exactly the 20 registers above among 12,119
endpoints. It copies their cones from the new netlist. A net of a cone whose
values equal those of a release 1.0 gate is taken from that gate, once both
agree on every assignment of their leaves; 28 nets were taken so and 37
pairs were rejected. The stage (``flow/eco.tcl``) reads the routed quad of
release 1.0, removes fill, adds the 57 cone cells, removes the 60 gates left
without a load, places the new cells with every start cell locked, repairs
them with every start cell held, routes incrementally and fills again. It
takes 17 seconds.

Two tries failed first. With nets taken on random equality alone, the
sign-off equivalence check found 7 of the credit count's registers
different: the taken net and the new one differed only with the count
saturated, a case that 4,096 random patterns missed. The proof on every
assignment of the leaves came from that. The copied cones then came at
synthesis sizes, and the path from ``lr_link_up`` through them to
``st_valid_q`` missed setup by 57.8 ps at global route. Repair of the new
cells alone (5 buffers, 22 resized) met it.

The figures of the sign-off's frozen check are given below, with the goals
of ``signoff/quad_eco1.toml``, which were set from the size of the patch
before the first whole run.

======================  ========  ==========
Figure                  ECO 1     Goal
======================  ========  ==========
``cells_added``         62        80 or less
``cells_removed``       60        80 or less
``cells_resized``       0         0
``cells_moved``         0         0
``nets_rerouted``       200       300 or less
======================  ========  ==========

Ports, pins, pin order, outline, the clock tree and every start cell's place
are unchanged, and so are M8, V8 and M9. The placement picture of the ECO'd
quad (``r22_eco1_routed.png``, drawn by ``make eco-layout``) shows no change
at its scale from that of release 1.0. The 60 removed gates are the
check's exceptions (``signoff/quad_eco1_frozen.toml``, written by ``make
eco-frozen``). The router's own check found no violation.

5 Store chain and mutant quad 21
================================

The open case was an FMA at the sequencer's reach with its third word two
cycles late, followed by four 32-element stores with a nonzero offset, which
might start the fourth store past the read table's 40 columns and reach
column 35 (mutant quad 21). No legal input found builds it. The fourth
store starts at the FMA's start plus 19 plus the latest word's index and
write delay, which passes 40 only from 22 on. About 500,000 programs of the
cycle model gave FMA starts of 14 at most with free store contexts, and no
write delayed a third or fourth word. The nearest chain (16 FMAs and a store
that keep the even banks busy, a late FMA, four stores at offsets 1, 3, 5
and 7, and an FMA that reads bank 4 right after the fourth store's read) is
segment 7 of the ``chaining`` run (``eco/gen_store_chain.py``). Its fourth
store starts 36 cycles after its decision and reads column 29 at most, on
bank 4. ``start_in_reach`` never fired, and the run passed on release 1.0,
so no fix joined the ECO. Mutant quad 21 still survives, since column 35 is
never offered. The same drop moved to column 28 in a private copy fails the
run on the assertion ``one_read_per_bank``. The case stays open.

6 Sign-off
==========

The ECO'd quad passed a whole sign-off run (``signoff/quad_eco1.toml``,
``-j 12 --record``) in 28.5 minutes at commit 1252803::

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  frozen       10 of 10 items passed, 188 s
            note: placement: frozen.except allows 60 changes
    PASS  slack        42 of 42 items passed, 227 s
    PASS  ir           2 of 2 items passed, 689 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS quad_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks (``make own-checks-eco``) passed on its layout, and ``make
handoff HANDOFF_QUAD=build/eco1`` wrote views that read back clean. The table
compares the figures with release 1.0 (r19, repeated by r21).

=====================================  ===============  ===============
Figure                                 Release 1.0      ECO 1
=====================================  ===============  ===============
Quad setup, SS                         +28.2 ps         +28.2 ps
Quad hold, FF                          +10.3 ps         +10.3 ps
Lane setup and hold                    +39.3, +7.8 ps   unchanged
Flat setup and hold                    +28.0, +7.8 ps   +28.0, +7.8 ps
Quad drop, VDD and VSS                 2.19%, 1.95%     2.19%, 1.95%
Quad power at the workload             320.7 mW         320.7 mW
Coverage, lines and branches           99.8%, 98.1%     99.8%, 98.1%
Mutants, all and control               93.3%, 85%       93.3%, 85%
Flat clock skew, SS                    41.8 ps          41.8 ps
Cell area of the strip                 7,652.7 um2      7,652.9 um2
``lr_`` setup at SS (read-back)        299.8 ps         393.8 ps
``op_`` setup at SS (read-back)        407.0 ps         471.3 ps
=====================================  ===============  ===============

The read-back's ``lr_`` figure is now at ``lr_link_up``, which reaches the
output registers through logic, and fits the room of 530 ps.

The mutant check drew the same mutants at new numbers, since the patch moved
lines: release 1.0's 90, 94 and 108 are 91, 95 and 109 here, and 21 and 28
keep theirs. The proofs of run r20 were made on release 1.0's RTL and were
not repeated on the ECO's.

7 Not checked
=============

* The ECO's cones were found by simulation. The sign-off equivalence and
  RTL checks prove the result, so a cone missed would fail there.
* The bench's two older link cases that change ``lr_link_up`` at a rising
  edge are still judged with a two-edge allowance.
* Case (c) of the ``link`` run checks only the handshakes and that no
  dropped store sends a line, since the interface leaves open whether an
  operation issued before the fall completes.
