R20 make signoff from a clean checkout, and the release bars
============================================================

Run R20 is one ``make signoff`` on a fresh clone of commit c841640, with an
empty ``HOME`` and a new ``build`` folder: both levels of both revisions
from the RTL to GDS, views and hand-off views, the sign-off command on the
four configurations with ``--record``, and the project's own checks. The
release bars (``signoff run --release``) were run on the builds of R17 and
R18 at each A0 level, each with its own output folder.

Steps
-----

The steps of ``make signoff`` and their results are given below.

=====================  ==========================================================
Step                   Result
=====================  ==========================================================
Builds                 both levels of both revisions, views and hand-off views
signoff-dlx_slice      SIGNOFF PASS, 27 checks
signoff-dlx_top        SIGNOFF PASS, 28 checks
xcheck                 pass; the planted missing reset is caught
survivors              5 of 5 caught on their assertions
proof                  both proofs hold, and both fail where the branch is reached
scan-shift             8 slice chains and 40 top chains
flat-timing            setup and hold met in both modes at SS and FF
clock-skew             every limit met at SS, TT and FF
vt-share               SLVT within 25% at every level and overall
spares                 both levels within 25 um and 2%
spare-report           reports of both levels written
ir-split               within 3% on both rails
ir-spread              within the top's 2.3% on both rails
floorplan-report       every target met
idle-power             within 15%
a0-base-layers         15 layers match the released A0 at each level
a1-equiv               both A1 netlists equivalent to the patched RTL
a1-bench               12 of 12 runs pass
a1-scan-shift          8 slice chains and 40 top chains
a1-base-layers         15 layers match the released A0 at each level
signoff-dlx_slice_a1   SIGNOFF PASS, 28 checks
signoff-dlx_top_a1     SIGNOFF PASS, 29 checks
=====================  ==========================================================

The run took 92 minutes on 8 threads and ended ``signoff: 22 passed, 0
failed``. The figures that the four sign-off runs recorded are identical to
those of runs R17 to R19 (``signoff.csv`` did not change).

The rebuilt A0 databases match the released ones layer by layer below M1
(``a0-base-layers``: 15 layers at each level), so the A0 build repeats
exactly, and A1 is built on them as on the released databases.

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may
be open. It ran on the builds of runs R17 to R19, in both modes at every
corner, with the results below.

==================  ===============================
Configuration       Verdict
==================  ===============================
``dlx_slice``       SIGNOFF PASS, 28 checks
``dlx_top``         SIGNOFF PASS, 29 checks
``dlx_slice_a1``    SIGNOFF PASS, 29 checks
``dlx_top_a1``      not ended when recorded
==================  ===============================

Each release run that ended also passed its ``record`` check, which compares
the figures with ``signoff.csv``. Release 1.0 is the design of commit
c841640.

Not done
--------

The lock comparison was not applicable in these runs, which were made in
separate clones; ``signoff lock`` passes on the project's own checkout. The release runs were made on the earlier builds,
not on the build of ``make signoff``, whose figures are the same.
