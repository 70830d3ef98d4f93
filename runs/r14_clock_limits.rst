R14 Clock limits from timing, checked on the R12 layouts
========================================================

The clock tree check had held absolute insertion limits: port registers 150
to 180 ps from the clock port, a trunk of at most 90 ps with the four slice
pins within 10 ps, other top sinks 150 to 270 ps and slice leaves at most
270 ps. They came from counting the ``lnk_*`` budget from the clock port.
Port budgets count from the mean arrival at the top's registers, which is how
sign-off holds them, so those figures only shared out the 120 ps skew limit.
The R12 layout failed them at SS while its skew, its flat timing and every
timing check of sign-off passed.

The limits were derived again from what timing needs (specification, section
8.3), and the check now holds them at every corner. Skew over every register
and macro clock pin stays within 120 ps. Every port register stays within
33.9 ps (5% of the period) of the mean arrival at the top's registers, as in
sign-off. The leaves of the four slices stay within the 52.2 ps that the port
registers leave, of which 35 ps belongs to the slice's own tree and 17.2 ps
to the match of the four slice pins. Insertion delay is no longer limited.
The check prints it without derates at every corner, for chip integration.
Port registers are now taken at the far end of timed paths from the data
inputs and to the data outputs. That gives 583, the count of sign-off's R12
run, where the old search through buffers alone found 565 and missed
``pcs_sof``, ``pcs_valid`` and both ready inputs.

No layout was rebuilt. ``make clock-skew`` ran before and after the change,
and ``make clock-skew-bad`` after it, each with its reports in a scratch
folder (``BUILD``) and the ``FLAT_*`` inputs set to the R12 netlists and
parasitics of both levels in ``build/``.

Verdicts
--------

The verdicts of the check on the same R12 layouts are compared below.

======  ====================================================  ======
Corner  Before, absolute insertion limits                     After
======  ====================================================  ======
SS      FAIL: port registers 297.7 to 333.1 ps, trunk 139.9   PASS
        to 152.5 ps, slice leaves 272.9 to 318.3 ps from
        the port, other top sinks 278.8 to 377.7 ps, pins
        12.7 ps apart
TT      PASS (only skew was judged there)                     PASS
FF      PASS (only skew was judged there)                     PASS
======  ====================================================  ======

The judged figures after the change are given below, in ps, on late arrivals
with the 5% derate.

=========================================  ===============  =============  =============  =============
Figure                                     Limit            SS             TT             FF
=========================================  ===============  =============  =============  =============
Skew over every sink, both levels          120              104.9          82.4           74.9
Port registers from the mean               33.9 each side   -19.9 to 16.6  -16.8 to 19.1  -15.7 to 21.5
Leaves of the four slices                  52.2             45.5           36.0           34.9
Leaves of one slice, widest instance       35               32.3           24.7           24.5
Slice clock pins                           17.2             12.7           11.0           10.1
=========================================  ===============  =============  =============  =============

The widest skew runs from ``u_slice3/keep_awake`` to the read clock of the
reorder macro ``u_reorder.g_macro[4]`` at SS and TT. The port registers
furthest from the mean are ``u_dispatch.g_feed[3].word_out[69]`` (early) and
``u_replay.lnk_up`` (late). Sign-off's clocks check read 17.0, 16.6 and
19.0 ps on the same layout in R12. The check's figures are a little wider
because its arrivals carry the late derate. Lines of the SS report:

.. code-block:: text

   port_registers         583
   mean_arrival_ps        316.478
   budget_reference       u_reorder.write_data[213]$_DFF_P_/CLK 315.547
   group port_from_mean      583    -19.904    16.592  PASS limit -33.9 to 33.9
   skew slice_spread         32.323  PASS limit 35.0  widest u_slice3
   skew slice_window         45.474  PASS limit 52.2
   skew trunk_spread         12.680  PASS limit 17.2
   skew core_clk            104.882  PASS limit 120.0
   verdict PASS

Insertion
---------

The insertion delays from the ``core_clk`` port, without on-chip variation,
are listed below in ps. The specification publishes them for chip
integration.

======  =======================  ===============  ===============  ===============
Corner  Top registers, mean      Port registers   Slice pins       Every sink
        (earliest to latest)
======  =======================  ===============  ===============  ===============
SS      301.4 (265.5 to 323.1)   282.5 to 317.2   133.2 to 145.3   259.9 to 359.7
TT      239.8 (212.7 to 259.7)   223.8 to 258.0   106.4 to 116.8   209.6 to 288.1
FF      208.5 (185.9 to 230.9)   193.5 to 229.0    92.9 to 102.5   181.2 to 252.6
======  =======================  ===============  ===============  ===============

Port paths
----------

The derivation of the port register window rests on the port paths' slack
with their registers where the tree put them. It was read in a timer session
of its own on the same flat design and constraints as the check, and is
listed below in ps.

===================  =================  ================
Ports                Setup slack at SS  Hold slack at FF
===================  =================  ================
``pcs_*``            105.6              21.3
Ready inputs         89.4               19.4
Memory outputs       78.8               35.1
``lnk_*``            47.0               40.2
Scan inputs          398.0              17.0
Scan outputs         462.6              29.9
===================  =================  ================

The least setup slack, at ``lnk_up``, is 63.6 ps with its flop at the mean
instead of 16.6 ps after it, so setup alone would allow far more than
sign-off's 33.9 ps. Hold at FF follows the arrivals, because the hold buffers
were placed against them.

Bad input
---------

``make clock-skew-bad`` gives three clock leaf nets of the slice ten times
their wire capacitance. The check failed at SS, and the target passed on
that failure:

.. code-block:: text

   skew slice_spread         61.617  FAIL limit 35.0  widest u_slice3
   skew slice_window         74.761  FAIL limit 52.2
   skew core_clk             98.939  PASS limit 120.0
   verdict FAIL slice_spread 61.6 ps, slice_window 74.8 ps

The skew over every sink still passed there, because the slow slice leaves
stay inside the top's own window. The slice's share is held on its own for
that reason.

Not checked
-----------

Sign-off was not run again, since no layout changed. The check times the
flow's extracted parasitics, not sign-off's own extraction. The hold slacks
above are for the layout as repaired, and a new tree needs its own hold
repair.
