Runs
====

Each row below is one flow run that decided something. Slack is worst setup
slack at SS with 5% derates and 20 ps uncertainty, on ideal clocks until a
clock tree is built. Hold, overflow and router DRC counts are blank until the
stage that produces them has run. Area is standard-cell area.

===  =======  =========  =====  ================  ========  ==========  =========  ========  ===  ==========
Run  Commit   Level      Width  Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)
===  =======  =========  =====  ================  ========  ==========  =========  ========  ===  ==========
R1   ca013c4  dlx_slice  64     synthesis         -31.6 *   -141.5 *                              4,725
R1   340fa2e  dlx_top    64     synthesis         -465.5 *  -128,152 *                            28,537
R2   9ff16a6  dlx_slice  64     placement         +4.15     0                                     5,045
R2   9ff16a6  dlx_top    64     placement         -1.34     -1.34                                 45,768
R3   08f259d  dlx_slice  80     synthesis         -78.2 *   -1,784 *                              5,358
R4   1ff1d7e  dlx_slice  80     placement         +7.39     0                                     5,709
R4   1ff1d7e  dlx_top    80     placement         +23.58    0                                     50,744
R5   69cc4a0  dlx_slice  80     routed, sign-off  +21.5     0           +7.5       0 raw     0    5,945
R6   69cc4a0  dlx_top    80     routed            -22.5     -87         -0.4       0 raw     0    51,940
R7   69cc4a0  dlx_slice  80     sign-off          +29.9     0           +8.9       0 raw     0    5,459
R8   69cc4a0  dlx_top    80     sign-off, part    -26.2     -26.2       -0.1       0 raw     0    51,940
R9   3bd923b  dlx_slice  80     routed            +33.9     0           +8.6       0 raw     0
R9   3bd923b  dlx_top    80     routed            +7.4      0           +1.4       0 raw     0
R10  3bd923b  dlx_slice  80     sign-off          +25.1     0           +9.0       0 raw     0    5,424
R10  3bd923b  dlx_top    80     routed            +4.6      0           +6.5       0 raw     0    51,836
R11  8c51468  dlx_top    80     routed            -27.86    -27.86      -3.54      1,124 *   0    51,757
R12  2cfaf9f  dlx_slice  80     sign-off          +25.1     0           +9.0       0 raw     0    5,424
R12  2cfaf9f  dlx_top    80     ECO, sign-off     +10.7     0           +5.3       1,124 *   0    51,788
R15  bd7de38  dlx_top    80     routed, 4 thr.    +39.81    0           +7.69      0         0
R17  2cfaf9f  dlx_slice  80     sign-off          +25.1     0           +9.0       0 raw     0    5,424
R17  ba87169  dlx_top    80     routed, sign-off  +20.6     0           +7.1       6 *       0    51,690
R18  c53ed07  dlx_top    80     routed, sign-off  +18.9     0           +5.6       5 *       0    51,539
R19  d8f5f64  dlx_slice  80     A1, sign-off      +25.1     0           +9.0       0 raw     0    5,424
R19  d8f5f64  dlx_top    80     A1, sign-off      +18.9     0           +5.6       5 *       0    51,539
R20  c841640  both       80     make signoff      +18.9     0           +5.6       5 *       0    51,539
R21  2c1684b  dlx_top    80     routed, grid      +30.70    0           +6.32      1 *       0    51,539
R22  40eba7f  both       80     make signoff      +32.8     0           +6.7       1 *       0    51,539
R23  acd547f  dlx_top    80     routed, sign-off  +31.0     0           +4.9       6 *       0    51,112
R24  ae0300f  both       80     make signoff      +31.0     0           +4.9       6 *       0    51,112
R25  f197102  dlx_top    80     routed, sign-off  +16.4     0           +5.2       2 *       0    51,374
R26  31c2fdd  both       80     make signoff      +16.4     0           +5.2       2 *       0    51,374
===  =======  =========  =====  ================  ========  ==========  =========  ========  ===  ==========

Figures marked * are the synthesis tool's own estimate before buffering and
sizing, with wires estimated by fanout. The top's area includes the four
slices' abstracts. The top at R1 was synthesized from top-level RTL that was
committed later, at 340fa2e, and placement recovered its estimate. The
records are:

* ``r1_first_synthesis.rst``: cell counts at 64 bits against the planned sizes.
* ``r2_first_placement.rst``: the first placement and the top's aspect.
* ``r3_width.rst``: synthesis at 80 bits and the width decision.
* ``r4_placement_80.rst``: placement at 80 bits with the derived outline.
* ``r5_slice_routed.rst``: the slice through routing and its first whole sign-off run.
* ``r6_top_routed.rst``: the top through routing.
* ``r7_slice_signoff.rst``: the slice's whole sign-off run after the buffer renaming.
* ``r8_top_signoff.rst``: the top's first whole sign-off run, stopped in its drc check.
* ``r9_clock_and_grid.rst``: clock gates, tree depth and the slice's macro grid.
* ``r10_rebuild.rst``: both levels rebuilt, the slice signed off.
* ``r11_top_grid.rst``: the dense top grid and the bump array.
* ``r12_signoff.rst``: both levels through the ECO stage, and the whole sign-off
  runs at both levels.
* ``r13_ir_breakdown.rst``: the top's drop of R12 split by layer and via level.
* ``r14_clock_limits.rst``: clock limits derived from timing, insertion published.
* ``r15_top_routing.rst``: the channels' overflow traced and removed.
* ``r16_slice_power.rst``: the power charged to each slice in the top's drop check.
* ``r17_top_grid.rst``: the top rebuilt with the new grid and placement (R17),
  and again with the scan ports' functional delay (R18), and the whole
  sign-off runs of both levels.
* ``r19_revision_a1.rst``: revision A1 built on the released A0 databases and
  signed off at both levels.
* ``r20_make_signoff.rst``: one ``make signoff`` from a clean checkout, and
  the release bars at both levels of both revisions (release 1.0).
* ``r21_full_rate.rst``: power and drop at steady full rate, the top's M8
  patterns, the global-route trials and the revision A1 bench checks.
* ``r22_release_1_1.rst``: one ``make signoff`` from a clean checkout, and
  the release bars at all five configurations (release 1.1).
* ``r23_hold_recovery.rst``: the top's hold buffers traced to their causes,
  the top rebuilt with a fix at each, its clock and grid figures, and its
  whole sign-off run.
* ``r24_release_1_2.rst``: one ``make signoff`` from a clean checkout, and
  the release bars at all five configurations (release 1.2).
* ``r25_release_1_3_build.rst``: the top of release 1.3 laid out again
  after four RTL mends, A1 rebuilt on it, and sign-off on the working build.
* ``r26_release_1_3.rst``: one ``make signoff`` from a clean checkout, and
  the release bars at all five configurations (release 1.3).

The slack of R7, R8 and of the sign-off rows of R10 and R12 is sign-off's
own, from extracted parasitics at the worst corner, and their slice area is
sign-off's cell area without fill, decap and taps; the top's area is the
flow's, with the slices' abstracts. R9 ran the flow scripts that commit
3bd923b holds, with the link flops' early clock branch that 3bd923b removed.
Overflow marked * is the derated global-route overflow in tracks, with no
gcell edge short of tracks; the detailed router then left no violation.
In R12 the top's routed misses (-27.86 ps setup, -3.54 ps hold) were
repaired by the ECO stage. R15 was placed and routed on four threads in a
scratch build, as a trial of its two script changes. The slice of R17 is the
layout of R12, signed off again against the limits of RTL freeze. The
slack of R21 is the flow's own after detailed routing, on the kept grid; the
record gives each grid's sign-off drop. The overflow of R22 to R24 is the
first global route's; after the route stage's repair R22 ended 16 tracks
over and R23 and R24 8, and R25 1. R24 rebuilt the layout of R23 byte for
byte. R25's row is the release 1.3 layout of commit f197102, whose layout
scripts later commits keep, and R26 rebuilt it byte for byte. ``signoff.csv`` holds the figures that the last
whole sign-off runs recorded.
