R1 First synthesis at 64 bits
=============================

Both levels were synthesized at SS from the full RTL, with the slice as a
black box at the top. The counts are compared with the planned sizes below.

==========  ========  ===========  =========  ==========
Level       Cells     Registers    Planned    Difference
==========  ========  ===========  =========  ==========
dlx_slice   30,066    2,486        58,000     -48%
dlx_top     36,789    13,169       35,000     +5%
==========  ========  ===========  =========  ==========

The slice is about half its planned size. The Chien array came to about
17,000 cells at 64 bits against an estimate of 38,000, because synthesis
shares XOR terms between the constant multipliers of neighbouring positions.
Berlekamp-Massey came to about 10,900 against 7,000. Nothing was added to the
RTL to close the gap.

The top is 5% over its plan. The replay control is the largest excess (about
8,100 cells against 1,500), because every slot repeats the four-slice event
sequence of one cycle.

Unchecked: the per-module counts come from a separate synthesis of the slice
with its modules kept apart, not from the flow's flat synthesis.
