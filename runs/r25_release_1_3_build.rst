R25 Release 1.3 build: four RTL mends, the top laid out again, A1 rebuilt
=========================================================================

Run R25 builds release 1.3 on a working build folder: the RTL with the four
mends of the design review's section 3, the top synthesized and laid out
again with the layout scripts of release 1.2, and revision A1 rebuilt on it
in both forms. The slice's synthesized netlist is byte for byte that of
release 1.2, and so is its layout. Layout stages ran on 8 threads.

Sign-off was run on this build, not on a clean clone, while the bench still
listed sixteen runs: ``dlx_slice``, ``dlx_top`` and ``dlx_top_a1``, on 4 and 5
cores side by side. ``make signoff`` from a clean checkout and the release
bars were not run on release 1.3.

Causes and fixes
----------------

The first dispatcher mend (commit b2832a1) gave a frame without a free slice
to the lowest-numbered slice that had sent section 0. The ``gapped`` test at
W = 32 still read ``CNT_DROP = 6 after 64 frames``: with beats at cycles 0, 1,
2 and 7, slice 0 was chosen at word 9 of its frame while slice 2 stood at
word 25, and beat 1 found section 1 unread. Commit a460ddd takes the open
slice furthest into its feed, and the test passes.

The A1 top's ECO stopped on the first rebuilt top with ``no net computes
($address == 1 && $enable) || ...``: synthesis now builds bit 1's read
multiplexer as a product of sums, with the configuration terms in different
gates. The term now joins at the D input of ``read_hold[1]`` (commit 52fa9c6).
With the first free AO22, 15.3 um away and driving a long wire, the path
missed setup by 32.5 ps. The AO22 is now taken first, from the group nearest
``read_hold[1]``, and the path meets setup by 14.5 ps on the final top.

The bench's sixteen runs failed sign-off's design check (``bench/runs: 16
runs (at most 12)``). The new tests now run as second parts of the
``core_reset``, ``idle`` and ``poison_race`` runs (commit 6bf7925); those three
runs pass at W = 80 in the simulator, but no sign-off run has seen the twelve
runs of that commit.

Figures
-------

The figures below are the flow's (setup at SS, hold at FF, after the ECO
stage) and sign-off's on this build, against release 1.2.

=================================  ======================  ===================
Figure                             Release 1.2 (R24)       Release 1.3 (R25)
=================================  ======================  ===================
Top's synthesized cells            37,782                  38,015
Top setup / hold, sign-off         +31.0 / +4.9 ps         +16.4 / +5.2 ps
Top setup / hold, flow             --                      +11.59 / +5.40 ps
A1 top setup / hold, flow          --                      +11.50 / +5.40 ps
A1 read term into read_hold[1]     84.4 ps                 14.5 ps (ECO step)
Top's standard-cell area           8,638.6 um2             8,900.8 um2
Top's power, sign-off              314.9 mW                317.0 mW
Global-route overflow, first /     6 / 8 tracks            2 / 1 tracks
after repair
Slice setup / hold, sign-off       +25.1 / +9.0 ps         +25.1 / +9.0 ps
=================================  ======================  ===================

Sign-off on the working build
-----------------------------

The check lines of the three runs are in ``runs/excerpts``
(``r25_dlx_slice_signoff_trial.txt``, ``r25_dlx_top_signoff_trial.txt`` and
``r25_dlx_top_a1_signoff_trial.txt``). The last lines of each run are given
below. Every check not named as failed
passed, DRC included (sign-off's drawn windows of the default draw).

::

  SIGNOFF FAIL dlx_slice (not signed off): 28 passed; failed: design
  SIGNOFF FAIL dlx_top (not signed off): 27 passed; failed: design, levels, record
  SIGNOFF FAIL dlx_top_a1 (not signed off): 28 passed; failed: design, levels, record
  fail bench/runs: 16 runs (at most 12)

The design check failed on the sixteen bench runs, which commit 6bf7925
brings back to twelve (``make bench`` then passed sign-off's lock, design and
bench checks at both levels and the top's coverage check). The levels check
failed because the slice's own run had failed. The record check failed on
figures that moved with the new top (``wire_length_um``,
``excepted_endpoints`` and others); a release's ``--record`` run renews
them. The top's figures: setup +16.4 ps, hold +5.2 ps, 38,015 synthesized
cells, 8,900.8 um2 of cells, 317.0 mW; the A1 top's: +16.3 ps and +5.2 ps.

What was not run
----------------

- ``make signoff`` from a clean checkout, and the release bars of the five
  configurations.
- Sign-off of ``dlx_slice_a1`` and ``dlx_top_a1_on_a0``.
- A sign-off run with the twelve-run bench of commit 6bf7925; the three runs
  that changed were run in the simulator only, and not again on the RTL of
  release 1.2 as whole runs (their new parts were, as standalone tests).
- ``make ci`` as a whole. Its steps that changed were run one by one and
  passed: the model self-test (29 passed), the width-32 bench, ``make
  proof``, ``make xcheck``, ``make bench``, ``make equiv``, and on commit
  6bf7925 ``make a1-bench-faults`` and ``make a1-on-a0-bench-faults`` (8 of
  8 each). The mutant check at the top was run only inside the sign-off runs
  above.
