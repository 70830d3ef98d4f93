R26 make signoff from a clean checkout, and the release bars (release 1.3)
==========================================================================

Run R26 is one ``make signoff`` on a fresh clone of commit 31c2fdd, with an
empty ``HOME``, a new ``build`` folder and the locked limits in place: both
levels of both revisions and the A1 top on the A0 slice from the RTL to GDS,
views and hand-off views, the sign-off command on the five configurations
with ``--record``, and the project's own checks, in the three lanes of the
``signoff`` target. The release bars (``signoff run --release``) were run on
the same build for each configuration, each after the record run of that
configuration had ended, each with its own output folder and each to its
end. Layout stages ran on 8 threads, the record runs on 5, the release runs
of the slices on 3 and those of the tops on 5.

Every GDS of the run, both levels of A0 and the three A1 databases, is byte
for byte the GDS of the R25 build. The builds ahead of the lanes ended ten
minutes after the start.

First attempt and its cause
---------------------------

A first ``make signoff`` on commit 0db50f5 was lost after 90 minutes, when
the shell that had started it ended its jobs. Before that its
``a1-on-a0-base-layers`` step had failed on all 15 layers::

  differs  2/0      fin      recorded   8474240  found   8430400
  differs  7/0      Gate     recorded   8207219  found   8203321
  BASE LAYERS DIFFER dlx_top: 15 of 15 layers in build/a1_on_a0/dlx_top/final.gds

The base-layer record still held the top of release 1.2, which R25 had laid
out again. Commit 31c2fdd writes the top's rows again from the R25 GDS
(``checks/layer_digest.py record``); the slice's rows are unchanged, and
both A1 tops and the A0 top then match. That attempt's clone also stood
where the locked files could not be found beside it, so its sign-off runs
read the lock check as not applicable. The clone of this run stands beside
them, and every run compares the lock.

Steps
-----

The steps of ``make signoff`` and their results are given below, by lane.

=============================  ====================================================
Step                           Result
=============================  ====================================================
Builds                         both levels of both revisions and the A1 top on the
                               A0 slice, views and hand-off views
signoff-dlx_slice              SIGNOFF PASS, 28 checks
signoff-dlx_top                SIGNOFF PASS, 29 checks
slice-power                    pass: busiest slice 50.83 mW (``u_slice0``), charge
                               51 mW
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
floorplan-report               every target met
idle-power                     6.47%, within 15%
a0-base-layers                 15 layers match the record at each level
signoff-dlx_slice_a1           SIGNOFF PASS, 29 checks, frozen check included
signoff-dlx_top_a1             SIGNOFF PASS, 30 checks, frozen check included
a1-equiv                       both A1 netlists equivalent to the patched RTL
a1-bench                       12 of 12 runs pass
a1-bench-faults                8 of 8 planted failures seen
a1-scan-shift                  8 slice chains and 40 top chains
a1-base-layers                 15 layers match at each level
a1-on-a0-equiv                 the A1 top on the A0 slice equivalent to the RTL
                               with the top's patch
a1-on-a0-bench                 12 of 12 runs pass
a1-on-a0-bench-faults          8 of 8 planted failures seen
a1-on-a0-scan-shift            8 slice chains and 40 top chains
a1-on-a0-base-layers           15 layers of the top match
signoff-dlx_top_a1_on_a0       SIGNOFF PASS, 30 checks, frozen check included
=============================  ====================================================

The run took 3 hours 32 minutes (06:46 to 10:18 UTC) and ended ``signoff:
31 passed, 0 failed``. Excerpts of each sign-off run are in
``runs/excerpts`` (``r26_*_signoff.txt`` and ``r26_*_release.txt``).

Sign-off figures
----------------

Power and drop are taken on the ``workload`` run's steady stretch, 1,270.9 to
3,440.5 ns, at both levels; at the top each slice is charged 51 mW.

==============================  ==============  ==============  ==============
Figure                          ``dlx_slice``   ``dlx_top``     ``dlx_top``,
                                                                R24
==============================  ==============  ==============  ==============
Setup slack, worst corner       +25.09 ps       +16.37 ps       +31.02 ps
Hold slack, worst corner        +9.03 ps        +5.20 ps        +4.94 ps
Power at TT                     50.96 mW        317.0 mW        314.9 mW
Static drop, VDD                0.47%           2.19%           2.19%
Static drop, VSS                0.50%           1.95%           1.95%
Cell area                       5,424.5 um2     8,900.8 um2     8,638.6 um2
Synthesized cells               34,040          38,015          37,782
Wire length                     262,600 um      444,200 um      434,700 um
Line / branch coverage          100% / 100%     99.2% / 98.8%   99.4% / 99.1%
Mutants, all / control          30 / 17 of 20   29 / 17 of 20   28 / 18 of 20
==============================  ==============  ==============  ==============

The top's worst setup path runs from ``u_slice3/out_err_count[2]`` to
``u_reorder.status_errors[3][2]``, and its worst hold path is a scan link
at FF, ``u_reorder.pending_slot[3][0][3]`` to ``u_reorder.pending_slot[3][1][1]``
(0.005199 ns). The slice's row of ``signoff.csv`` is unchanged.

Revision A1
-----------

The A1 databases are those of R25: the slice's change in spare group 18 (4
gates), the top's in groups 75, 73 and 32 (11 gates), with the flag's flop
on top chain 2. The A1 top reads setup +16.27 ps on the A1 slice and
+16.37 ps on the A0 slice, and in both forms hold +5.20 ps, 317.0 mW and
37,946 synthesized cells; the frozen check passed all ten items at
the top and all seven at the slice, and the A1 top reroutes 24 nets.

Own checks
----------

==================  ============================================================
Check               Result
==================  ============================================================
slice-power         busiest slice at the top 50.83 mW (``u_slice0``) with
                    sign-off's extraction, 51.24 mW with the flow's; the slice's
                    own sign-off 50.96 mW. The check holds the charge against
                    the first and passes, with 0.17 mW to spare
flat-timing         setup +12.61 ps at SS, hold +5.40 ps at FF, both modes
clock-skew          skew 72.2, 58.0 and 50.5 ps at SS, TT and FF (limit 120);
                    port registers -13.6 to +17.9 ps from the mean at SS
                    (33.9); insertion to the top's registers 342.5, 272.0 and
                    236.0 ps mean at SS, TT and FF
vt-share            SLVT 15.35% slice, 8.20% top, 13.48% overall (25%)
spares              slice 19 groups, 23.2 um, 0.40%; top 76 groups, 19.8 um,
                    0.98%
ir-split            2.66% VDD and 2.44% VSS across both levels (3%)
ir-spread           VDD 1.456% and VSS 1.839% at ``u_reorder.g_macro[6]``
                    (318.81, 123.5), within the top's 2.3%
idle-power          8.74 of 134.98 mW, 6.47% (15%)
scan-shift          8 slice chains (330 and 331 flops) and 40 top chains
==================  ============================================================

The insertion to the top's registers is 80.5 ps longer at SS than in
release 1.2 (262.0 ps, R24), and to the slices' clock pins 173.2 ps against
107.9 ps. The clock tree script is unchanged since release 1.2; the tree
now has five buffers from the pin to each slice's ``core_clk`` pin.
The cause was not traced.

The mutant check draws its 30 mutants at the top from the changed RTL, so
the draw differs from R24's. Survivor 109 is new: ``pending_slot[s][r] ==
head`` stuck at 0 in the ``write_conflict`` term of ``dlx_reorder``, so that
a complete row of the head's slot still waiting for the write port no longer
holds the release off. None of the twelve bench runs catches it. Commit
674e6fa, after the release runs, adds a unit testbench of the reorder buffer that reaches the case: run on
the RTL it releases 256 records in order with their frames' rows and holds
the release off for 27 cycles over 19 frames; with the mutant applied it
fails::

  REORDER UNIT FAIL cycle 94: row 1 of record 8 differs from its frame
  REORDER UNIT FAIL cycle 365: release_ready high while row 0 of head 44 waits in slice 3 for the write port

The top-level bench still lacks such a case, which the README lists.

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may
be open, and compares the run's figures with ``signoff.csv`` in its record
check. Each ran on the build of ``make signoff`` after the record run of its
configuration, with the results below (times UTC).

======================  ===============================  ===============
Configuration           Verdict                          Started, ended
======================  ===============================  ===============
``dlx_slice``           SIGNOFF PASS, 29 checks          07:24, 08:05
``dlx_top``             SIGNOFF PASS, 30 checks          09:20, 10:48
``dlx_slice_a1``        SIGNOFF PASS, 30 checks          07:24, 08:05
``dlx_top_a1``          SIGNOFF PASS, 31 checks          09:22, 10:52
``dlx_top_a1_on_a0``    SIGNOFF PASS, 31 checks          10:16, 11:34
======================  ===============================  ===============

Every release run passed its lock and record checks, and each top's its
levels check. Release 1.3 is the design of commit 31c2fdd.

What was not run
----------------

- A full-die DRC run. Sign-off's DRC samples 150 of the top's 748 windows
  in each run, in the default draw.
- ``make ci`` on this commit. It passed later on clean clones of commits
  70cbd05 (72 minutes) and bd11b51 (74 minutes, 10 of 10 steps), which
  change no file that sign-off reads.
- The tracing of the top's later clock insertion (80 ps at SS against
  release 1.2), which the README lists as open.
