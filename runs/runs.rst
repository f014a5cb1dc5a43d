..
   ----------------------------------------------------------------------------
   runs.rst  Table of layout and sign-off runs
   ----------------------------------------------------------------------------

=============
Run records
=============

Every run that decided something has a record in this folder. The table
lists them with the stage reached. Setup is at SS and hold at FF, with ideal
clocks before the clock tree and from the sign-off command once a run reaches
it. DRC counts the sign-off deck's judged markers, and the area is that of
standard cells.

=====  ==========  ======  ===============  ========  ==========  ========  ========  =====  ===============  =========================================
Run    Commit      Level   Stage reached    WNS, ps   TNS, ps     Hold, ps  Overflow  DRC    Area, um2        Decided
=====  ==========  ======  ===============  ========  ==========  ========  ========  =====  ===============  =========================================
r01    e0aea81     lane    detailed place   +13.1     0           -9.6      ..        ..     5,586.6 (synth)  lane fits at three pipes
r01    e0aea81     quad    detailed place   -3,278.6  -2,717,000  -7.5      ..        ..     ..               first sequencer too large and slow
r02    e0aea81     model   cycle model      ..        ..          ..        ..        ..     ..               FMA_PIPES = 2
r03    c00fb8b     lane    detailed place   +23.2     0           -9.2      ..        ..     5,029.4          outline 63.72 x 140.40 um
r03    c00fb8b     quad    detailed place   +67.9     0           -3.9      ..        ..     42,384.3         outline 353.05 x 149.04 um
r04    e4b022a     lane    equivalence      ..        ..          ..        ..        ..     ..               placed lane proved equal to RTL
r05    e4b022a     both    early sign-off   ..        ..          ..        ..        ..     ..               port entries for shift and scan ports
r06    7745b42     lane    routed, GDS      +2.2      0           +0.3 FF   0         0      2,866.8          memory taps, shifted mirrored banks
r06    7745b42     quad    routed, GDS      +36.4     0           +7.4 FF   0         0      4,599.6          east tie channel, grid halo at lanes
r07    3576325     lane    sign-off         +34.9     0           +11.2 FF  0         0      2,866.8          M5 straps at 2.7 um, port buffers
r08    8334772     lane    SIGNOFF PASS     +39.8     0           +8.6 FF   0         0      2,940.3          late-forwarding tests, lane signed off
r08    37969bd     quad    sign-off         +52.4     0           +10.4 FF  0         0      4,599.1          drop 4.4 and 7.6%, three grid changes
r09    aa5adfe     lane    SIGNOFF PASS     +39.8     0           +8.6 FF   0         0      2,940.3          same layout, GDS without timestamps
r09    aa5adfe     quad    sign-off         +46.9     0           +10.5 FF  0         105    4,531.1          tap source buffers, skew 98 to 54 ps
r10    f7d0a8c     quad    SIGNOFF PASS     +50.4     0           +9.9 FF   0         0      4,559.6          M7 straps 0.544 um, bench, quad signed off
r11    8fde6eb     model   cycle model      ..        ..          ..        ..        ..     ..               three pipes: 11.50 FMAs per cycle
r12    ..          quad    synthesis        -1,108.0  ..          ..        ..        ..     ..               placement by position, 11.73 in model
r13    f5f0b59     lane    routed, GDS      +22.4     0           +5.1 FF   0         0      5,476.0          three pipes, lane 92.88 um wide
r13    f5f0b59     quad    routed, GDS      +20.5     0           +11.0 FF  0         0      7,665.3          north channel blockage, 8 gcells
r14    f5f0b59     lane    sign-off         +36.1     0           +11.4 FF  0         0      5,476.0          control mutants 55%, not signed off
r14    b9bbc1a     quad    sign-off         +34.6     0           +10.7 FF  0         ..     7,665.3          gatesim, rtl, mutants fail
r15    a164a75     lane    routed, GDS      +23.5     0           +6.4 FF   0         ..     5,466.6          three scan chains of 2,098 flops
r15    a164a75     quad    routed, GDS      +14.5     0           +11.4 FF  0         ..     7,652.7          early sinks delayed, flat skew 42.8 ps
r16    59a8c20     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          port bench, control mutants 80%
r16    bbb616c     quad    SIGNOFF PASS     +28.2     0           +10.3 FF  0         0      7,652.7          quad signed off at three pipes
r17    5fe32f4     quad    drop check       +28.2     0           +10.3 FF  ..        ..     7,652.7          bump phase, drop 2.19 and 1.95%
r18    82f6911     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          port bench as own bench, replay, 80%
r19    9d9d0d1     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          release run, --release, clean clone
r19    9d9d0d1     quad    SIGNOFF PASS     +28.2     0           +10.3 FF  0         0      7,652.7          release bars, own checks, hand-off views
r20    99fd15e     both    mutant proofs    ..        ..          ..        ..        ..     ..               lane 109, quad 90 and 94 proved equal
r21    f808a50     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          release 1.0, --release, clean clone
r21    f808a50     quad    SIGNOFF PASS     +28.2     0           +10.3 FF  0         0      7,652.7          release 1.0, own checks, hand-off views
r22    1252803     quad    SIGNOFF PASS     +28.2     0           +10.3 FF  ..        0      7,652.9          ECO 1: 62 cells in, 60 out, none moved
r23    54d748f     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          release 1.1, --release, clean clone
r23    54d748f     quad    SIGNOFF PASS     +28.2     0           +10.3 FF  ..        0      7,652.9          release 1.1, ECO'd quad, hand-off views
r24    ec57b6c     lane    SIGNOFF PASS     +39.3     0           +7.8 FF   0         0      5,466.6          folded RTL, lane unchanged
r24    ec57b6c     quad    SIGNOFF FAIL     +37.7     0           +10.0 FF  ..        0      7,618.7          folded RTL: vrst_n port buffer, skew 63.0
r25    a4a2710     lane    SIGNOFF PASS     +39.6     0           +7.9 FF   0         0      5,492.9          memory port gates: 45.0 mW (62.9)
r25    a4a2710     quad    SIGNOFF PASS     +45.8     0           +10.6 FF  ..        0      7,694.3          memory port gates: 247.6 mW (320.8)
r26    a4a2710     quad    drop check       ..        ..          ..        ..        ..     ..               bump phase 25.87 um stays, 1.57%
r27    1a0170f     lane    SIGNOFF PASS     +39.6     0           +7.9 FF   0         0      5,492.9          release 2.0, --release, clean clone
r27    1a0170f     quad    SIGNOFF PASS     +45.8     0           +10.6 FF  ..        0      7,694.3          release 2.0, own checks, hand-off views
r27    29d818e     both    mutant proofs    ..        ..          ..        ..        ..     ..               quad 18 proved equal, 11 of 11 as expected
r28    1845d75     lane    SIGNOFF PASS     +39.6     0           +7.9 FF   0         0      5,492.9          RTL repairs: lane layout repeats
r28    1845d75     quad    SIGNOFF FAIL     +28.3     0           +10.8 FF  ..        0      7,618.6          reset_seen unlisted; record endpoints
r29    03d1765     lane    SIGNOFF PASS     +39.6     0           +7.9 FF   0         0      5,492.9          --record, figures unchanged
r29    03d1765     quad    SIGNOFF PASS     +28.3     0           +10.8 FF  ..        0      7,618.6          --record of the repaired RTL's layout
r30    e712667     lane    SIGNOFF PASS     +39.6     0           +7.9 FF   0         0      5,492.9          release 2.1, --release, clean clone
r30    e712667     quad    SIGNOFF PASS     +28.3     0           +10.8 FF  ..        0      7,618.6          release 2.1, own checks, hand-off views
=====  ==========  ======  ===============  ========  ==========  ========  ========  =====  ===============  =========================================

Hold before the clock tree is the ideal-clock figure and is repaired after the
tree. Overflow counts tracks over the real capacity; the quad's global route
leaves about 330 tracks over the adjusted capacity (the 25% derating) near
lane 0's north-west corner, none over the real one, and detailed routing
ends clean. The area of r03 is standard-cell area (the quad's includes the four
lanes as blocks).
