R24 make signoff from a clean checkout, and the release bars (release 1.2)
==========================================================================

Run R24 is one ``make signoff`` on a fresh clone of commit ae0300f, with an
empty ``HOME``, a new ``build`` folder and the locked limits in place: both
levels of both revisions and the A1 top on the A0 slice from the RTL to GDS,
views and hand-off views, the sign-off command on the five configurations
with ``--record``, and the project's own checks. The release bars (``signoff
run --release``) were run on the same build for each configuration, each
after a record run of that configuration had ended, each with its own output
folder and each to its end. Layout stages ran on 8 threads, the record runs
of ``make signoff`` on 8 cores, and the release runs and the early record
runs beside them on 4.

The layout scripts are those of commit acd547f (run R23); the later commits
share code among the project's reports and drop two unused hold margins.
Every GDS of the run, both levels of A0 and the three A1 databases, is byte
for byte the GDS of the R23 build, so the figures of R23 hold for release
1.2 and this run's figures equal them.

Steps
-----

The steps of ``make signoff`` and their results are given below.

=============================  ====================================================
Step                           Result
=============================  ====================================================
Builds                         both levels of both revisions and the A1 top on the
                               A0 slice, views and hand-off views
signoff-dlx_slice              SIGNOFF PASS, 28 checks
signoff-dlx_top                SIGNOFF PASS, 29 checks
slice-power                    pass: busiest slice 50.51 mW, charge 51 mW
xcheck                         pass; the planted missing reset is caught
survivors                      5 of 5 caught on their assertions
proof                          both proofs hold, and both fail where the branch is
                               reached
scan-shift                     8 slice chains and 40 top chains
flat-timing                    setup and hold met in both modes at SS and FF
clock-skew                     every judged limit met at SS, TT and FF
vt-share                       SLVT within 25% at every level and overall
spares                         both levels within 25 um and 2%
spare-report                   reports of both levels written
ir-split                       within 3% on both rails
ir-spread                      within the top's 2.3% on both rails
macro-rail-vias                every M4 rail of the eight reorder macros has a via
floorplan-report               every target met (13 slice, 29 top)
idle-power                     5.94%, within 15%
a0-base-layers                 15 layers match the record at each level
a1-equiv                       both A1 netlists equivalent to the patched RTL
a1-bench                       12 of 12 runs pass
a1-bench-faults                8 of 8 planted failures seen
a1-scan-shift                  8 slice chains and 40 top chains
a1-base-layers                 15 layers match at each level
signoff-dlx_slice_a1           SIGNOFF PASS, 29 checks
signoff-dlx_top_a1             **killed** by the kernel for want of memory, about 20
                               minutes in (14 checks had passed); run again
                               alone on the same build (``make
                               signoff-dlx_top_a1``, 09:32 to 10:29):
                               SIGNOFF PASS, 30 checks
a1-on-a0-equiv                 the A1 top on the A0 slice equivalent to the RTL
                               with the top's patch
a1-on-a0-bench                 12 of 12 runs pass
a1-on-a0-bench-faults          8 of 8 planted failures seen
a1-on-a0-scan-shift            8 slice chains and 40 top chains
a1-on-a0-base-layers           15 layers of the top match
signoff-dlx_top_a1_on_a0       SIGNOFF PASS, 30 checks
=============================  ====================================================

The run took 5 hours 49 minutes (04:01 to 09:50 UTC), beside the release
runs, and ended ``signoff: 30 passed, 1 failed``; the failed step is
``signoff-dlx_top_a1``, which the kernel killed for want of memory while
three other sign-off runs of a top ran beside it. Run again alone on the same
build with the same make target, it passed. A first release run of
``dlx_top_a1_on_a0`` was killed the same way at 07:43 and run again from
08:11. An early compile of the A1-on-A0 bench started beside the run was
stopped before its step, which compiled its own.

Sign-off figures
----------------

Power and drop are taken on the ``workload`` run's steady stretch, 1,270.9 to
3,440.5 ns, at both levels; at the top each slice is charged 51 mW. Release
1.1's figures (run R22) stand beside the top's.

==============================  ==============  ==============  ==============
Figure                          ``dlx_slice``   ``dlx_top``     ``dlx_top``,
                                                                R22
==============================  ==============  ==============  ==============
Setup slack, worst corner       +25.09 ps       +31.02 ps       +32.80 ps
Hold slack, worst corner        +9.03 ps        +4.94 ps        +6.69 ps
Power at TT                     50.96 mW        314.9 mW        317.1 mW
Static drop, VDD                0.47%           2.19%           2.19%
Static drop, VSS                0.50%           1.95%           1.95%
Share                           0.7%            2.3%            2.3%
Cell area                       5,424.5 um2     8,638.6 um2     9,064.9 um2
Synthesized cells               34,040          37,782          37,782
Wire length                     262,600 um      434,700 um      458,100 um
==============================  ==============  ==============  ==============

The slice's figures and its row of ``signoff.csv`` are those of release 1.1,
since its layout did not change.

Revision A1
-----------

Both ECO steps found their spares and nets by query on the rebuilt A0
databases. The slice's change took group 18 (AO22, two NOR2, INV, 4 gates);
the top's took group 75 (two INV, NAND2, two NOR2, AO22 and the flop) and the
AO22 of group 33 for the read term, 8 gates, and linked the flag's flop into
top chain 3 between ``access_data[13]`` and ``access_data[12]``. Both steps
rerouted only the touched nets and the router left no violation. The A1 top
on the A0 slice took the same spares. The slack that the top's step reported
through its gates and scan hops is at least 84.4 ps of setup at SS (the read
term's AO22 of group 33; 146.4 ps on the top of release 1.1) and 25.6 ps of
hold at FF (a scan hop), and 305.5 ps and 76.0 ps through the slice's gates.

======================  =============  =============  =============
Figure                  ``dlx_slice``  ``dlx_top``    ``dlx_top``
                        A1             A1             A1, A0 slice
======================  =============  =============  =============
Frozen check            7 of 7         10 of 10       10 of 10
Setup slack             +25.09 ps      +31.02 ps      +31.02 ps
Hold slack              +9.03 ps       +4.94 ps       +4.94 ps
Power at TT             49.82 mW       314.9 mW       314.9 mW
Synthesized cells       33,411         37,936         37,936
======================  =============  =============  =============

The A1 top counts each slice at 51 mW in both forms, so its power and drop
equal those of the A0 top. The A1 top's figures are those of the record runs
made beside ``make signoff`` (next paragraph) and of the step run again.

The record runs of ``dlx_slice_a1``, ``dlx_top_a1`` and ``dlx_top_a1_on_a0``
were also made beside ``make signoff``, each in its own output folder, so
that their release runs could start early; each ended SIGNOFF PASS with the
figures of the runs of ``make signoff``.

Own checks
----------

==================  ============================================================
Check               Result
==================  ============================================================
slice-power         busiest slice at the top 50.51 mW (``u_slice1``), the
                    slice's own sign-off 50.96 mW, both within the 51 mW charge
flat-timing         setup +16.50 ps at SS, hold +5.21 ps at FF, both modes
clock-skew          skew 77.1, 63.2 and 57.4 ps at SS, TT and FF (limit 120);
                    port registers -28.8 to +10.0 ps from the mean at SS
                    (33.9); insertion to the top's registers 262.0, 204.6 and
                    175.7 ps mean at SS, TT and FF
vt-share            SLVT 15.35% slice, 10.16% top, 14.03% overall (25%)
spares              slice 19 groups, 23.2 um, 0.40%; top 76 groups, 20.4 um,
                    1.01%
ir-split            2.66% VDD and 2.44% VSS across both levels (3%)
ir-spread           VDD 1.452% and VSS 1.828% at ``u_reorder.g_macro[6]``
                    (318.81, 123.5), within the top's 2.3%
idle-power          7.92 of 133.45 mW, 5.94% (15%)
scan-shift          8 slice chains (330 and 331 flops) and 40 top chains
a0-base-layers      15 layers of each level match the record
==================  ============================================================

The ir-split check read the slice's figure from the slice's release run,
which had ended before it and gives the same figure as the record run.

Views
-----

The views of each level are written one corner a session, from the
constraints without the board's driving cell. In the slice's hand-off views
the first clock-to-output arc reads 244.8, 180.5 and 145.5 ps at its
smallest load at SS, TT and FF, so the fast view does not carry the slow
corner's delays. The hand-off views of both levels of both revisions and of
the A1 top on the A0 slice were built by ``make signoff``.

Global route
------------

The top's first global route ended with 6 tracks over on 6 gcell edges, with
no edge short of tracks, as in R23; the route stage's repair leaves 8. The
overflow stays open, with the trials of runs R21 and R23.

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may
be open, and compares the run's figures with ``signoff.csv`` in its record
check. Each ran on the build of ``make signoff`` after a record run of its
configuration, with the results below (times UTC).

======================  ===============================  ===============
Configuration           Verdict                          Started, ended
======================  ===============================  ===============
``dlx_slice``           SIGNOFF PASS, 29 checks          04:30, 05:05
``dlx_top``             SIGNOFF PASS, 30 checks          05:56, 08:10
``dlx_slice_a1``        SIGNOFF PASS, 30 checks          04:47, 05:23
``dlx_top_a1``          SIGNOFF PASS, 31 checks          07:36, 09:31
``dlx_top_a1_on_a0``    SIGNOFF PASS, 31 checks          08:11, 10:08
======================  ===============================  ===============

Every release run passed its lock and record checks. Release 1.2 is the
design of commit ae0300f. No full-die DRC run was made.
