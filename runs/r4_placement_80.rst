R4 Placement at 80 bits
=======================

Both levels were placed at 80 bits with the slice height solved from the
top's aspect. The run is the CI flow target: placement, the floorplan check,
the early sign-off check and equivalence of the placed netlists.

==========  ====================  ==========  ========  ==========  ===========
Level       Outline (um)          Aspect      WNS (ps)  SLVT share  Equivalence
==========  ====================  ==========  ========  ==========  ===========
dlx_slice   die 249.5 x 40.2      6.2:1       +7.39     11.0%       proved
dlx_top     die 339.7 x 213.0     1.59:1      +23.58    11.4%       proved
==========  ====================  ==========  ========  ==========  ===========

The slice's starting utilization is 57.0% of a 9,418 um2 core. The top's five
channels are 10.0 um, and the strips measure 30.0 um west and 58.0 um east
with their channels. The floorplan check passed every item at both levels and
failed, as it must, on a copy of the slice DEF with ``in_valid`` moved to the
east edge. The early sign-off check passed all five of its checks at both
levels (SIGNOFF PARTIAL, the best an early run gives).

Worst paths: the slice's are the Chien evaluation into the zero test
(``u_chien.term[222]`` to ``u_chien.root_nonzero[69]``, +7.39 ps). The top's
are the replay control's head-moved flag into the discard counter
(``u_replay.head_moved`` to ``u_replay.count_discard[1]``, +23.58 ps).

The top placement density had to be raised to 0.80: at 0.68 the replay logic
spread along the channels and the top fell to -152.8 ps. No clock tree, scan
stitching or hold repair has run, and hold reads about -8.6 ps on ideal clocks.
