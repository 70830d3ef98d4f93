R21 Power and drop at steady full rate
======================================

Sign-off's power check had no window at either level, so its power and both
drop figures averaged the whole ``workload`` run (7,164 cycles), about a third
of which carries no frames. The run now checks its steady stretch and prints
its bounds, and sign-off's ``[power]`` window takes them by name at both
levels:

::

    steady stretch: frames 300 to 1100, 17 frames in flight at its start and 17 at its end
    FIGURE full_rate_from_ns 1270.911
    FIGURE full_rate_to_ns 3440.511

The stretch is the idle-power check's full-rate window, 3,200 cycles with a
frame entering every four cycles. That check now fails when its window is
not the bench's, and ``make idle-power-bad`` showed it failing on a window
moved to 1,000 ns.

Released layouts on the stretch
-------------------------------

Sign-off's power and ir checks alone (``--only power,ir``, each level with
its own output folder) were run on the released layouts of R17 and R18, with
each slice charged 51 mW at the top. The table below compares them with the
whole-run figures of the same layouts.

==========================  ===================  ===================
Figure                      Whole run (R17/R18)  Steady stretch
==========================  ===================  ===================
Slice power                 37.1 mW              50.96 mW
Slice drop, VDD and VSS     0.35%, 0.39%         0.47%, 0.50%
Slice charged at the top    38 mW                51 mW
Top power                   243.4 mW             317.0 mW
Top drop, VDD               1.75%                2.34% (limit 2.3%)
Top drop, VSS               1.21%                1.62%
Both levels, VDD (3%)       2.10%                2.81%
Both levels, VSS (3%)       1.60%                2.12%
==========================  ===================  ===================

::

    FAIL  ir           1 of 2 items passed, 395 s
            fail drop/VDD: 2.3417 % (at most 2.3), 16.4 mV at u_slice0 (155.871, 181.504)

Cause
-----

``checks/ir_breakdown.py`` split the VDD drop of that run by level, as in
R13. The worst node is the middle of a VDD pin of ``u_slice0``, where
sign-off feeds the slice's current. M8 took 43% of its drop over the whole
upper grid, the M6 pin 16%, M7 13%, M9 11% and V6 10%. Along the path of
least resistance the current rises to the M7 pair that straddles the slices'
centre line and then runs 5.4 um sideways on M8 to the VDD strap of M9 at
x = 162.33 um, the nearest VDD bump column. The VSS bump column at
x = 156.08 um stands over the centre line, so VSS has no such run. The
breakdown solved the upper grid again with one level's resistance scaled,
with the loads held:

====================  ==============  ==============
Change                VDD, slice pin  VSS, slice pin
====================  ==============  ==============
As built              2.34%           1.62%
M8 at 0.75            2.07%           -
M8 at 0.667           1.98%           -
M8 at 1.5             -               1.71%
M8 at 2.0             -               1.76%
M7 at 0.5             2.15%           -
M9 at 0.5             2.17%           -
V6 at 0.5             2.22%           -
V7 at 0.5             2.29%           -
V8 at 0.5             2.30%           -
====================  ==============  ==============

M8 carries no signals, so giving VDD more of it changes no routing resource.
The bump array stays as built.

Grid
----

M8 was given two VDD straps for each VSS strap. Written as three stripes of
their own, the grid generator kept only the first: the top had VDD straps
every 9 um and no VSS strap on M8 or M9, and sign-off's ir check failed on
the missing rail (VDD 3.27%, and ``power.sources: ['M9', 6.08, 38.58] lies on
no wire of VSS``). The same rule had dropped the two extra M9 stripes of R17,
so those never produced a strap; they were removed, and the routed database
stayed the same. The pattern is now one stripe with its nets listed in order.
Each pattern below was routed and judged by sign-off's power and ir checks
alone, each in its own output folder.

=====================  ==============  ==============  ==============  ============
M8 pattern             Drop, VDD       Drop, VSS       Routed setup,   Overflow,
                                                       hold (ps)       two routes
=====================  ==============  ==============  ==============  ============
Pairs, 2.0 um, 6.0 um  2.34%           1.62%           +11.33, +6.72   5, 11
VDD VDD VSS, 2.0 um,   1.91%           2.40%           +18.76, +3.53   4, 18
9.0 um
VDD VDD VSS, 1.5 um,   2.25%           2.21%           +12.84, +4.60   5, 30
7.5 um
VDD VDD VSS, 1.3 um,   2.24%           2.06%           +29.87, +3.42   2, 19
6.9 um
The same, over the     2.19%           1.95%           +30.70, +6.32   1, 16
slices only
=====================  ==============  ==============  ==============  ============

With 2.0 um straps every 9 um the VSS drop moved to 2.40%, at a VSS pin of
``u_slice0``. The breakdown of that run on VSS put 37% of it in M7: VSS
current rises on M7 to the nearest VSS strap of M8, up to 4.5 um away, and
its M9 strap then carries it 20 um to the bump row. Narrower straps keep the
VSS straps closer. The slack and overflow are the flow's own, after
detailed routing and after the first and second global routes.

With the 1.3 um pattern over the whole top, the project's spread drop check
(``make ir-spread``, which spreads each slice's current along its pins) read
2.61% on VSS at the reorder macros, whose current needs M8 on both rails and
found one VSS strap in three. The pattern was therefore put into the slices'
own grid, and elsewhere M8 keeps its 2.0 um pairs every 6.0 um. That grid,
the last row of the table, was kept. On it the spread drop check reads
2.37% on VDD at a reorder macro (``u_reorder.g_macro[5]``), over the top's
2.3% share, and 2.26% on VSS; sign-off's ir check, which feeds each slice's
current into the middle of its pins, reads 2.19% and 1.95%.

Global route overflow
---------------------

The second global route, after the route stage's repair, is the one that
detailed routing starts from. It ended with 11 tracks over in R18 and with
16 on the kept grid, each edge over by one to four tracks with free
tracks beside it, at the memory pins (x = 330 to 340 um, y = 38 to 55 um) and
west of the reorder macros (x = 281 um). The repair inserts about 960 hold
buffers there, and the top holds 4,800 hold buffers in all, most of them in
front of the reorder macros' pins. Four changes were tried on an earlier
build of the same placement, whose routes ended with 2 and 14 tracks over:

=============================================  ============  ===========
Change                                         Overflow      Setup (ps)
=============================================  ============  ===========
None                                           2, 14         +29.57
Memory-port drivers set beside their pins      8, 32         +12.28
Strip north of the reorder stack held to 60%   46, 63        -102.37
Placement density 0.76 in place of 0.80        1, 42         +29.32
Kit's delay cells allowed in hold repair       7, 27         +13.64
=============================================  ============  ===========

None removed the overflow. Moving the port drivers cleared the pin column
but moved the crowding west of the macros. The delay cells were used, but
hold repair inserted 6,315 of them in place of 4,833 buffers. Detailed
routing is clean on every pattern in the table above, and sign-off's routing
check passes.

Revision A1 bench checks
------------------------

The A1 top's bench patch gained checks in three of its twelve runs, and
``make a1-bench-faults`` applies a planted fault to a copy of the patched
RTL for each and requires the named run to fail with the named message,
after each run has passed on a copy without a fault:

==========================  ===========  ==============================================
Planted fault               Run          Check that catches it
==========================  ===========  ==============================================
flag set only while the     errors       a poisoned release with no register request or
register port is active                  acknowledge within 64 cycles either side
flag set only when the      errors       POISONED read while the first beat of a
line's first beat is taken               poisoned line is held (review row 24)
core reset clears the flag  core_reset   a core reset at each cycle from two before to
only while the register                  two after a poisoned release, and STATUS in the
port is active                           first access after the reset
clearing write toggles      core_reset   a clearing write requested before a core reset
the flag                                 and waiting through it
register reset clears the   reg_reset    a clearing write cut by a register reset, and
flag                                     STATUS in the first access after it
clearing write lost         reg_reset    an acknowledged clearing write cut by a
                                         register reset
==========================  ===========  ==============================================

Six faults give eight failures, 8 of 8 seen with either slice, and the
twelve runs pass on the patched RTL with both slices. The first two checks
also fail on the A0 RTL. Review rows 23 and 24 name these runs. The checks
were rerun in R22.

Whole sign-off runs
-------------------

The kept grid was signed off at every configuration by one ``make signoff``
from a clean checkout, and released, in run R22.

Not done
--------

The grid was not judged before routing: a grid change reruns the top from
its floorplan, and the top's flow takes about a minute, so each pattern was
routed and judged on its routed database. Sign-off's drop on the kept
grid leaves 0.11% of the top's share on VDD, and the spread drop check is
0.07% over it; no further pattern was tried for that figure. The spread drop
check was recorded only on the last two grids (the 1.3 um pattern over the
whole top and the kept grid), not on the released layouts of R17 and R18 at
full rate.
