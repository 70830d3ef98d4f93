R13 Breakdown of the top's static drop
======================================

The top's static drop of run R12 (4.14% on VDD and 4.80% on VSS, 29.0 and
33.6 mV) was broken down by layer and via level from the ir check's own
files: for each rail the drop solver's branch currents (``VDD.current.csv``,
``VSS.current.csv``), its terminal voltages, its script (resistance per
square and per cut, bump boxes on M9, instance powers) and its log, with the
routed DEF of R12 and the technology, slice and reorder-macro LEFs. Nothing
was built or rerouted. ``checks/ir_breakdown.py`` gives every branch its
resistance from the layout: strap widths from the special wiring, cut counts
from the via definitions and the LEF's cut classes, and the solver's own rule
for merging the nodes of a shape that lie within five track pitches of each
other. All 988,546 branches of VDD and 995,051 of VSS were matched. Each
branch carries a drop of I R, and the smallest sum of I R from a bump to a
node is the node's drop, so no signs or loads are needed. These drops agree
with the solver's 127,198 terminal voltages on each rail within 0.012 mV
(0.07% of the drop).

::

    checks/ir_breakdown.py build/signoff/dlx_top.signoff/ir build/dlx_top/final.def \
        --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \
        --lef build/dlx_slice/views/dlx_slice.lef \
        --lef $PLATFORM_DIR/lef/fakeregfile_128x64.lef \
        --rail VSS --what-if V6=0.5 --what-if M7=0.5 --what-if M8=0.69 --what-if M9=0.5 \
        --what-if strap=0.544 --what-if strap=0.544/6.25 --what-if strap=0.544,M8=0.69,M9=0.5 \
        --what-if strap=0.544/6.25,M8=0.69,M9=0.5

    VSS: 557,070 nodes, 995,051 branches, 1050 source nodes
      worst node 33.58 mV (4.80%) on M6 at (155.871, 13.168); solver's worst terminal 33.59 mV, its log 33.6 mV
      127,198 terminals against the solver: largest difference 0.0109 mV, worst relative 0.065% (TAP_TAPCELL_ROW_211_1_441)
    ir-breakdown: PASS, node voltages within 0.06% on VSS of the solver's terminal voltages (limit 3%)

The VDD run was the same with ``--rail VDD`` and its added strap at 1.632 um
in place of 0.544 um:

::

    VDD: 549,679 nodes, 988,546 branches, 980 source nodes
      worst node 28.97 mV (4.14%) on M6 at (155.871, 194.464); solver's worst terminal 28.98 mV, its log 29.0 mV
      127,198 terminals against the solver: largest difference 0.0116 mV, worst relative 0.067% (u_dispatch.g_staging[0].g_section[3].section[196]$_DFF_P_)
    ir-breakdown: PASS, node voltages within 0.07% on VDD of the solver's terminal voltages (limit 3%)

Each rail took 2 to 3 minutes on one thread.

Breakdown
---------

Three nodes are broken down on each rail: the worst slice pin node (the
middle of a VDD pin of ``u_slice0`` at y = 194.464 um, of a VSS pin of
``u_slice3`` at y = 13.168 um), the worst top-level cell with power
(``load_slew13370`` at (152.703, 211.410) on VDD, ``clkbuf_0_core_clk`` at
(162.639, 1.620) on VSS) and the worst reorder macro
(``u_reorder.g_macro[5]`` on VDD, ``u_reorder.g_macro[6]`` on VSS). Two
splits are given. The path is the least-resistance path from the node to a
bump along which the voltage only rises; every such path adds up to the whole
drop, but one path can run along a rail or strap that merely parallels the
main current. The grid split sums, for each level, I I' R over its branches,
where I' is the current that a unit drawn at the node would take. It is
solved on the grid from M6 up with the layers below held as loads, does not
depend on a path, and is the split to rank by. "Below M6" is the node's own
rails, stacks and macro grid.

The VDD breakdown in mV is (totals 4.14%, 1.97% and 1.36% of 0.7 V):

============  ======  ======  ======  ======  ======  ======
Level         Slice pin       Top cell        Reorder macro
------------  --------------  --------------  --------------
\             Path    Grid    Path    Grid    Path    Grid
============  ======  ======  ======  ======  ======  ======
Below M6      -       -       4.52    4.52    1.61    1.61
M6 straps     -       0.17    0.50    0.09    1.07    1.83
M6 slice pin  4.00    10.98   -       0.85    -       0.00
V6            0.97    1.07    0.02    0.06    0.55    0.48
M7            3.83    4.13    -       1.62    -       0.47
V7            0.29    0.58    0.03    0.13    0.33    0.25
M8            4.71    8.00    3.59    2.52    2.02    2.39
V8            0.16    0.56    0.04    0.31    0.66    0.30
M9            15.02   3.49    5.10    3.70    3.27    2.17
Total         28.97   28.97   13.80   13.80   9.50    9.50
============  ======  ======  ======  ======  ======  ======

The VSS breakdown in mV is (totals 4.80%, 2.39% and 1.58%):

============  ======  ======  ======  ======  ======  ======
Level         Slice pin       Top cell        Reorder macro
------------  --------------  --------------  --------------
\             Path    Grid    Path    Grid    Path    Grid
============  ======  ======  ======  ======  ======  ======
Below M6      -       -       1.03    1.02    1.02    1.02
M6 straps     -       0.16    4.58    0.78    0.91    1.77
M6 slice pin  10.56   16.66   -       2.24    -       0.01
V6            1.10    1.03    0.01    0.11    0.27    0.22
M7            1.16    3.53    0.07    1.18    -       1.28
V7            0.38    0.56    0.11    0.23    0.11    0.17
M8            0.55    5.56    5.66    5.29    1.80    2.95
V8            0.11    0.73    0.10    0.54    0.08    0.32
M9            19.73   5.36    5.15    5.30    6.90    3.34
Total         33.58   33.58   16.71   16.71   11.07   11.07
============  ======  ======  ======  ======  ======  ======

The slice terminals, tied to the pin middles by the solver's 1 mohm links,
read 0.01 mV more (28.98 and 33.59 mV, sign-off's figures).

The slices' own M6 pins carry the largest part of the worst drop, 38% on VDD
and 50% on VSS. The check feeds each slice's 72.9 mA into the middle of its
nine pins per rail (8.1 mA a pin at x = 155.871 um), and from there the
current runs along a 0.288 um pin (1.32 ohm/um) to the nearest M7 strap of
its rail. That strap stands 0.70 um away on VDD (x = 155.168 um) and 1.79 um
away on VSS (x = 154.080 um), which is why VSS is worse although its bump
column lies over the pins' middle (x = 156.08 um) and that of VDD 6.5 um east
of it (x = 162.33 um). M8 comes next (28% and 17%), carrying the current
sideways to the bump columns, then M7 (14% and 11%) and M9 (12% and 16%).
No via level takes more than 3.7%, and V6 takes 1.0 to 1.1 mV.

The worst top-level cells sit in the rows north and south of the slices,
within 10 um of the pins' middle. They take the upper grid's drop near the
slices (M8 and M9 together 45% on VDD and 63% on VSS, the slice pins 6% and
13%), and their own rails and stacks add 4.5 and 1.0 mV. Their paths run for
17 to 21 um along M2 or M6 only because the voltage rises along those rows on
every layer alike. On VSS such a cell is over the top's 2.3% share by itself.
The reorder macros stay within it (1.36% and 1.58%).

The branches of largest current are these:

====  ===============================================  =======  =======  =====
Rail  Branch                                           I (mA)   R (ohm)  mV
====  ===============================================  =======  =======  =====
VDD   M8 over ``u_slice0``, y = 175.457, x 155.402     10.27    1.159    11.91
      to 161.184 (pins' middle to the bump column)
VDD   M8 over ``u_slice1``, y = 123.617, same x        9.71     1.159    11.25
VDD   M9 at x = 162.330, y 75.900 to 77.000 (bump)     9.61     0.221    2.12
VSS   M9 at x = 156.080, y 39.080 to 39.880 (bump)     25.66    0.160    4.12
VSS   M9 at x = 156.080, y 47.080 to 47.880 (bump)     18.01    0.160    2.89
VSS   M8 over ``u_slice2``, y = 93.377, x 154.314 to   16.86    0.160    2.69
      155.111
====  ===============================================  =======  =======  =====

Grid as built
-------------

The grid over the slices and the reorder macros, from ``flow/pdn.tcl`` and
the DEF's special wiring, is the following (each figure per rail):

=====  ============================================  ============================================
Level  Over the slices                               Over the reorder macros
=====  ============================================  ============================================
M5     none (slice layers)                           0.120 um every 0.864 um (macro grid)
V4     none                                          2 cuts to each M4 pin under a strap
V5     none                                          2 bars of 0.024 x 0.288 um, which the
                                                     solver counts as 16 cuts (cut class)
M6     the slices' pins, 0.288 um, nine every        0.288 um every 4.32 um (core grid)
       4.32 um
V6     28 cuts (7 x 4, 0.032 um at 0.078 um) at      28 cuts at each crossing
       each crossing: 1,404 arrays on VDD (39
       straps cross each pin) and 1,440 on VSS
M7     0.544 um every 6.25 um                        0.544 um every 6.25 um
V7     182 cuts (26 x 7) at each crossing            182 cuts
M8     2.0 um every 8.64 um                          2.0 um every 8.64 um
V8     306 cuts (17 x 18, 0.040 um at 0.114 um)      306 cuts
M9     2.0 um every 12.5 um, bumps on every other    the same
       strap, 25 um apart, each three 2 um boxes
       4 um apart, repeated every 50 um
=====  ============================================  ============================================

An M7 strap crosses a slice pin over 0.544 x 0.288 um. With 0.032 um cuts at
the deck's 0.045 um V6 spacing (0.077 um pitch) and the arrays' enclosures
(0.022 um on M7, 0.011 um on M6), 7 columns and 4 rows fit, which is the 28
that every crossing has now. The widths are at their limits too: 0.544 um is
the widest entry of the LEF's M7 width table and 2.0 um is the M8 maximum.
Straps of 1 um and wider need 1.0 um of spacing, so the densest pattern of
2 um straps is 6.0 um per rail on M8 and M9.

Where two reorder macros abut, the macro grid's M5 straps end about 1.2 um
inside each macro (those of ``u_reorder.g_macro[0]`` end at y = 71.728 um,
below its VDD pins at 72.048 and 72.816 um), so 1 to 3 of the 44 pins per
rail of each macro get no via. The solver ties those pins to the others
through the macro's terminal, so the figures above do not show the gap.

Changes weighed
---------------

The grid from M6 up was solved again with each change and the loads held.
Denser M8 and M9 are modelled as lower resistance per square of the present
straps (a factor of 0.69 for 8.64 to 6.0 um, 0.5 for 12.5 to 6.25 um), which
leaves out the V7 and V8 arrays of the new crossings. Added M7 straps meet
each pin and M8 strap at its nearest present node with the as-built V6 and V7
arrays. Both simplifications err on the side of too little gain. The table
gives the drop in mV of the worst slice terminal and of the same top cell and
reorder macro as above:

=======================================  ======  ======  ======  ======  ======  ======
Change (per rail)                        Slice terminal  Top cell        Reorder macro
---------------------------------------  --------------  --------------  --------------
\                                        VDD     VSS     VDD     VSS     VDD     VSS
=======================================  ======  ======  ======  ======  ======  ======
As built                                 28.98   33.59   13.80   16.71   9.50    11.07
V6 resistance halved                     28.43   33.07   13.77   16.65   9.26    10.96
M7 resistance halved                     26.44   31.48   12.57   15.82   9.11    10.13
M8 every 6.0 um                          26.23   31.65   12.87   14.83   8.68    10.06
M9 every 6.25 um                         26.59   30.18   11.27   13.21   8.20    9.01
M7 pair at the slices' pins' middle      26.14   22.60   13.70   14.49   9.50    11.07
The same pair every 6.25 um              25.26   22.13   12.63   13.83   9.50    11.06
Middle pair, M8 and M9                   21.26   18.52   10.63   10.53   7.50    8.14
Pairs every 6.25 um, M8 and M9           20.82   18.26   10.14   10.20   7.50    8.14
=======================================  ======  ======  ======  ======  ======  ======

The 2.3% share is 16.1 mV. In order of effect, the breakdown supports:

1. One M7 pair over each slice near its pins' middle, with the VSS strap
   0.544 um east of x = 155.871 um and the VDD strap 1.632 um east of it, at
   the present width and spacing. It takes 11.0 mV off VSS (4.80% to 3.23%)
   and 2.8 mV off VDD for one M7 pair per slice. A pair every 6.25 um across
   the whole slice width gains only another 0.5 to 0.9 mV for forty times
   the M7 tracks over the slices, which the top's signals already lack.
2. M9 at 6.25 um per rail, which carries power only and leaves the bump
   array as built. It takes 2.4 and 3.4 mV off the slices, 2.5 and 3.5 mV
   off the top cells and 1.3 and 2.1 mV off the reorder macros.
3. M8 at 6.0 um per rail, the densest pattern of 2 um straps. It takes 2.7
   and 1.9 mV off the slices and 0.9 and 1.9 mV off the top cells.

The V6 cut count is at the deck's limit and even half its resistance gains
0.5 mV. V7 and V8 take at most 3.2% of any of these drops, and no change on
the reorder macros is needed for the drop (1.07% and 1.16% with the M8 and
M9 changes). With the three changes together, sign-off's slice figure would
fall to about 21.3 mV (3.04%) on VDD and 18.5 mV (2.65%) on VSS, and the top
cells to 1.52% and 1.50%. That is still over the 2.3% share at the slices.
Where the remainder lies was not broken down in this run.

Unchecked
---------

None of the changes was built or judged by sign-off's ir check. The changes
hold every load as in R12, including 51 mW per slice. The script was seen to
fail on bad inputs, run on copies of the ir folder: a current file cut off
inside a line (``cannot read 'M2,5.4270,204.3900,M2,5.'`` at its line
599,030), one cut off after a whole line (899,999 branches where the solver's
log counts 988,546), and a missing folder.
