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

The slack of R7 is sign-off's own, from extracted parasitics at the worst
corner; its area is sign-off's cell area without fill, decap and taps.
``signoff.csv`` holds the figures that R7 recorded.
