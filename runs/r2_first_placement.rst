R2 First placement at 64 bits
=============================

Both levels were floorplanned, given their power grids, swapped to scan flops
and placed. The slice kept the plan's 45 um band height.

==========  ====================  ==========  ========  ===========
Level       Outline (um)          Aspect      WNS (ps)  Utilization
==========  ====================  ==========  ========  ===========
dlx_slice   core 185.3 x 44.8     4.1:1       +4.15     57% start
dlx_top     die 277.7 x 240.3     1.16:1      -1.34     70% placed
==========  ====================  ==========  ========  ===========

The top's worst path ran from ``u_reorder.record_poison`` through six buffers
into the RS encoder of ``u_drain.line_buffer[306]``. The slice's worst paths
were the Chien evaluation into its zero test (``u_chien.term`` to
``u_chien.root_nonzero``).

The top missed its 1.6:1 aspect because a smaller slice with a fixed 45 um
height leaves a narrow die. The slice height is now solved from the top's
aspect (see the specification's outline section), which was judged on the
next placement.
