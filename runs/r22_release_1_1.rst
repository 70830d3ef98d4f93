R22 make signoff from a clean checkout, and the release bars (release 1.1)
==========================================================================

Run R22 is one ``make signoff`` on a fresh clone of commit 40eba7f, with an
empty ``HOME``, a new ``build`` folder and the locked limits in place: both
levels of both revisions and the A1 top on the A0 slice from the RTL to GDS,
views and hand-off views, the sign-off command on the five configurations
with ``--record``, and the project's own checks. The release bars (``signoff
run --release``) were then run on the same build for each configuration,
each after its record run had ended, each with its own output folder and
each to its end. Layout stages ran on 8 threads, the record runs of ``make
signoff`` on 8 cores
and the release runs on 4 or 6.

Steps
-----

The steps of ``make signoff`` and their results are given below.

=========================  ========================================================
Step                       Result
=========================  ========================================================
Builds                     both levels of both revisions and the A1 top on the A0
                           slice, views and hand-off views
signoff-dlx_slice          SIGNOFF PASS, 28 checks
signoff-dlx_top            SIGNOFF PASS, 29 checks
slice-power                pass: busiest slice 50.51 mW, charge 51 mW
xcheck                     pass; the planted missing reset is caught
survivors                  5 of 5 caught on their assertions
proof                      both proofs hold, and both fail where the branch is
                           reached
scan-shift                 8 slice chains and 40 top chains
flat-timing                setup and hold met in both modes at SS and FF
clock-skew                 every judged limit met at SS, TT and FF
vt-share                   SLVT within 25% at every level and overall
spares                     both levels within 25 um and 2%
spare-report               reports of both levels written
ir-split                   within 3% on both rails
ir-spread                  **fails**: VDD 2.368% over the top's 2.3%
floorplan-report           every target met (13 slice, 29 top)
idle-power                 6.35%, within 15%
a0-base-layers             15 layers match the record at each level
a1-equiv                   both A1 netlists equivalent to the patched RTL
a1-bench                   12 of 12 runs pass
a1-bench-faults            8 of 8 planted failures seen
a1-scan-shift              8 slice chains and 40 top chains
a1-base-layers             15 layers match at each level
signoff-dlx_slice_a1       SIGNOFF PASS, 29 checks
signoff-dlx_top_a1         SIGNOFF PASS, 30 checks
a1-on-a0-equiv             the A1 top on the A0 slice equivalent to the RTL with
                           the top's patch
a1-on-a0-bench             12 of 12 runs pass
a1-on-a0-bench-faults      8 of 8 planted failures seen
a1-on-a0-scan-shift        8 slice chains and 40 top chains
a1-on-a0-base-layers       15 layers of the top match
signoff-dlx_top_a1_on_a0   SIGNOFF PASS, 30 checks
=========================  ========================================================

The run took 5 hours 24 minutes, beside the release runs, and ended
``signoff: 29 passed, 1 failed``; the failed step is the spread drop check.
The base layers of the rebuilt A0 top match the record
committed in 40eba7f, written from an earlier build of the same sources, so
the flow repeats exactly at a fixed thread count.

The record runs of ``dlx_slice_a1`` and ``dlx_top_a1_on_a0`` were also made
beside ``make signoff``, each in its own output folder, so that their release
runs could start early; their figures equal those of the runs of ``make
signoff``.

Sign-off figures
----------------

Power and drop are taken on the ``workload`` run's steady stretch, 1,270.9 to
3,440.5 ns, at both levels; at the top each slice is charged 51 mW.

==============================  ==============  ==============
Figure                          ``dlx_slice``   ``dlx_top``
==============================  ==============  ==============
Setup slack, worst corner       +25.09 ps       +32.80 ps
Hold slack, worst corner        +9.03 ps        +6.69 ps
Power at TT                     50.96 mW        317.1 mW
Static drop, VDD                0.47%           2.19%
Static drop, VSS                0.50%           1.95%
Share                           0.7%            2.3%
Synthesized cells               34,040          37,782
Wire length                     262,600 um      458,100 um
==============================  ==============  ==============

The top's worst drop on VDD is at the middle of a VDD pin of ``u_slice0``
(155.871, 181.504) and on VSS at a VSS pin of ``u_slice3`` (155.871,
30.448), where sign-off feeds the slices' current.

Revision A1
-----------

Both ECO steps found their spares and nets by query on the rebuilt A0
databases. The slice's change took group 18 (AO22, two NOR2, INV, 4 gates);
the top's took group 75 (two INV, NAND2, two NOR2, AO22 and the flop) and
the AO22 of group 33 for the read term, 8 gates, and linked the flag's flop
into top chain 5 between ``access_address[12]`` and ``read_hold[12]``
(1,893 to 1,894 flops). Both steps rerouted only the touched nets and the
router left no violation. The A1 top on the A0 slice took the same spares.
The slack that the top's step reported through its gates and scan hops is
at least 146.4 ps of setup at SS and 25.9 ps of hold at FF, and 305.5 ps and
76.0 ps through the slice's gates.

======================  =============  =============  =============
Figure                  ``dlx_slice``  ``dlx_top``    ``dlx_top``
                        A1             A1             A1, A0 slice
======================  =============  =============  =============
Frozen check            7 of 7         10 of 10       10 of 10
Setup slack             +25.09 ps      +32.80 ps      +32.80 ps
Hold slack              +9.03 ps       +6.69 ps       +6.69 ps
Power at TT             49.82 mW       317.1 mW       317.1 mW
Synthesized cells       33,411         37,936         37,936
======================  =============  =============  =============

The A1 top counts each slice at 51 mW in both forms, so its power and drop
equal those of the A0 top.

Own checks
----------

==================  ============================================================
Check               Result
==================  ============================================================
slice-power         busiest slice at the top 50.51 mW (``u_slice1``), the
                    slice's own sign-off 50.96 mW, both within the 51 mW charge
flat-timing         setup +16.50 ps at SS, hold +6.32 ps at FF, both modes
clock-skew          skew 59.0, 46.5 and 39.6 ps at SS, TT and FF (limit 120);
                    port registers -22.1 to +8.7 ps from the mean at SS (33.9);
                    slice pins 5.2 ps apart at SS (17.2)
vt-share            SLVT 15.35% slice, 10.24% top, 13.98% overall (25%)
spares              slice 19 groups, 23.2 um, 0.40%; top 76 groups, 20.1 um,
                    0.97%
ir-split            2.66% VDD and 2.45% VSS across both levels (3%)
ir-spread           VDD 2.368% at ``u_reorder.g_macro[5]`` (318.81, 89.90),
                    over the top's 2.3%: FAIL; VSS 2.264%
idle-power          8.61 of 135.66 mW, 6.35% (15%)
scan-shift          8 slice chains (330 and 331 flops) and 40 top chains
a0-base-layers      15 layers of each level match the record
==================  ============================================================

The ir-split check read the slice's figure from the slice's release run,
which had ended before it and which gives the same figure as the record run.

Global route
------------

The top's first global route ended with 1 track over and the second, after
the route stage's repair, with 16 tracks over on 15 gcell edges, each with
free tracks beside it. The congestion report lists the crowded edges: four
in the last gcell column at the east edge beside the memory pins (x = 338.6
to 339.7 um, y = 41 to 54 um, up to 57 tracks used of 53), five at x = 332
to 338.6 um beside them, and three west of and between the reorder macros
(x = 280 to 291 um). The route stage's hold repair inserted
1,011 buffers, and the router reported that the rows are packed where 761
hold fixes want their cells. Detailed routing ended with no violation, and
sign-off's routing check passed. The overflow stays open (run R21 gives the
trials).

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may
be open, and compares the run's figures with ``signoff.csv`` in its record
check. Each ran on the build of ``make signoff`` after that configuration's
record run, with the results below.

======================  ===============================  ===============
Configuration           Verdict                          Started, ended
======================  ===============================  ===============
``dlx_slice``           SIGNOFF PASS, 29 checks          15:37, 15:52
``dlx_top``             SIGNOFF PASS, 30 checks          16:20, 17:34
``dlx_slice_a1``        SIGNOFF PASS, 30 checks          18:01, 18:36
``dlx_top_a1``          SIGNOFF PASS, 31 checks          19:02, 20:15
``dlx_top_a1_on_a0``    SIGNOFF PASS, 31 checks          19:15, 20:59
======================  ===============================  ===============

Every release run passed its lock and record checks. Release 1.1 is the
design of commit 40eba7f.

DRC draws
---------

Every whole run of a top configuration ran sign-off's default DRC draw, 150
of the die's 748 windows, and passed it. A draw with seed 2 on the A0 top was
started beside the other runs and stopped unfinished, to free cores for the
release runs; no other draw was made on the R22 layout.

A1 bench checks on the A0 RTL
-----------------------------

The A1 top's bench, with the top's patch, was run by hand in the four-state
simulator on a copy of the A0 RTL for the three runs that hold the new
checks. Each failed: ``errors`` with 8 failures, the first the check of a
poisoned release with the register port idle (review row 23) and among them
the read while a poisoned line's first beat is held (row 24); ``core_reset``
with 4; ``reg_reset`` with 11.

Not done
--------

The release runs were made with ``signoff/pending`` empty, as the commit
holds it. The two rows that the pending list holds since list the project's
own misses under keys that name no configuration. No full-die DRC run was
made.
