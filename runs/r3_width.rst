R3 Decode width
===============

The slice was synthesized again at 80 bits, the widest that the
specification accepts, because 64 bits gave half the planned size.

=====  ===========  =========  ===============
Width  Slice cells  Registers  Source
=====  ===========  =========  ===============
32     21,225                  unit synthesis
64     30,066       2,486      R1
80     34,042       2,646      this run
=====  ===========  =========  ===============

80 bits comes nearest 58,000, so the width is set to 80, and the planned
slice size is corrected to about 34,000 cells. A frame is then 13 words with
16 pad bits. The estimate before buffering fell from -31.6 ps to -78.2 ps,
led by the wider syndrome trees, and placement was expected to recover it.
