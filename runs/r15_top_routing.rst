R15 Routing of the top: logic out of the channels, slice chains beside their bands
==================================================================================

Global routing of the top had ended with 1,124 tracks of derated overflow in
R11 and R12, and with 1,949 after the second global route that follows the
repair in R12. Run R15 traced the overflow and the top's signals that cross
the slices on M7, and rebuilt the top from the floorplan to detailed routing
with two script changes. Every R15 layout was built on 4 threads from the
netlist of R12 (synthesis with the constraints of commit bd7de38 gave the
same netlist again) and the slice views of R12. R12 itself was built with the
constraints of commit 2cfaf9f, in which the scan ports still had functional
budgets. The R15 layouts are named as follows.

=====  ==============================================================================
Run    Scripts
=====  ==============================================================================
R15a   flow of commit bd7de38, unchanged
R15b   R15a with the channels closed to logic during global placement (place stage)
R15c   R15b with the slices' scan chains on the west edge (floorplan), the proposed fix
=====  ==============================================================================

Where the overflow was
----------------------

The overflow of R12 is on the horizontal layers, with next to none on M7. The
first global route of R12, repeated in R15 from R12's clock-tree database
with identical reports, gave the following overflow by layer.

==========  ====  ===  ====  ===  ====  ===  =====
Layer       M2    M3   M4    M5   M6    M7   Total
==========  ====  ===  ====  ===  ====  ===  =====
Tracks      339   13   407   10   350   5    1,124
==========  ====  ===  ====  ===  ====  ===  =====

Of the 1,949 tracks after the repair, 1,879 lie on horizontal gcell edges in
the two middle channels (between ``u_slice1`` and ``u_slice2`` and between
``u_slice2`` and ``u_slice3``) from x = 265 to 281 um, the east ends of those
channels. The tightest gcell is at (272.5, 104.9) um at 119% of what detailed
routing can fill, the spot that was already the worst in R6. The nets through
the overflowing gcells belong to the reorder buffer: its own logic takes 42%
of them, the gated clocks of the word banks 20%, the slices' ``out_data``
into the assembly 20% and the write data to the macros 5%. In R12's final
layout 867 of the 4,164 cells of ``g_assembly`` stand west of the slices'
east edge, most of them in the east 30 um of those two channels, where 671
hold buffers and 91 leaf clock buffers were added beside them. A cell there
has only the channel's horizontal tracks, because the slices close M2 to M6
on both sides and M7 runs north to south.

The M7 grid is not the cause. The same global route was repeated on R12's
clock-tree database with M7 straps taken out of the grid, as a probe only.

=====================================  ==================  ========
M7 straps                              M7 resource         Overflow
=====================================  ==================  ========
As built, a pair every 6.25 um         1,035,654           1,124
Every other pair taken out (12.5 um)   1,183,878           1,011
None                                   1,330,272           1,001
=====================================  ==================  ========

Over a slice's 249.5 um the built straps block 898 of the 3,899 M7 tracks
(23%), which leaves 3,001 tracks, or 2,250 after the 25% layer adjustment,
about 90 in every 10 um. Pairs every 3.125 um would leave 1,574 (63 in every
10 um). The routed R12 crossed the middle lines of the four slices with 194
M7 wires, 31 to 69 a slice and at most 21 in any 10 um.

Nets over the slices
--------------------

The nets of R12's routed layout with M7 wire over a slice are grouped below
by the cells that drive and load them, with their M7 length inside the slice
outlines.

=============================================  ====  ========  ===========================================
Group                                          Nets  M7 (um)   Why over a slice
=============================================  ====  ========  ===========================================
Scan chains of the slices, chain 7, scan_en    71    2,856     Each slice has its scan pins on its south
                                                               edge. The chains of ``u_slice1`` came from
                                                               the south edge over ``u_slice3`` and
                                                               ``u_slice2`` (32 nets), those of
                                                               ``u_slice2`` over ``u_slice3`` (17), those of
                                                               ``u_slice0`` from the north edge over
                                                               ``u_slice0`` itself (16), and chain 7 from
                                                               the south edge to ``u_regs`` over all four
Slice results into the reorder assembly        42    1,770     Assembly cells in the channel ends
Error and event counts into the counters       19    764       Counters of ``u_regs`` and ``u_replay`` in
                                                               the north channel, fed from ``u_reorder``
                                                               and the dispatcher
Clock tree of ``core_clk``                     16    724       Trunk north from the south pin to the
                                                               slices' clock pins, as planned
Gated clocks of the word banks                 15    603       Assembly cells in the channel ends
Core reset                                     14    563       Synchronizer placed in a channel, and the
                                                               slices' reset pins
Reorder logic and write data                   11    523       Assembly cells in the channel ends
Total                                          188   7,805
=============================================  ====  ========  ===========================================

Fix
---

The place stage now covers the five channels along the slice bands, over the
slices' width, with placement blockages of 5% density while the cells are
spread, and removes them before the spare groups, repair and legalization.
The reorder, replay and register logic then stays in the east channel and
east strip, where section 9.3 of the specification places it, and repeaters,
spare groups and hold buffers can still use the channels. The floorplan puts
each slice's eight chains (ports 8 to 39) on the west edge beside the channel
under that slice, where the slice's own scan pins face, so that no chain
crosses a band. The top's own chains 0 to 7 stay on the south edge.

Two other forms of the first change failed. Blockages kept through
legalization were refused by the placement check for the 815 taps under them,
and legalization treated them as hard (legalized wire length +35%). A hard
blockage during global placement alone left no room between the strips. Part
of the reorder's resolve logic was then placed in the west strip, and placed
setup fell to -274 ps.

Results
-------

The runs compare as follows. Slack is the flow's own report after the first
global route (setup at SS, hold at FF) and after detailed routing. Overflow is
the derated overflow of the first global route and of the one after the
repair, which is the route that detailed routing starts from.

=====  ===============  ========  ========  =========  ==============  ===  ============  ========
Run    Overflow         Global route                   Routed          DRC  M7 over the slices
-----  ---------------  -----------------------------  --------------  ---  ----------------------
\      (tracks)         WNS (ps)  TNS (ps)  Hold (ps)  WNS, hold (ps)       Nets, um      Crossings
=====  ===============  ========  ========  =========  ==============  ===  ============  ========
R12    1,124 and 1,949  -49.57    -723.13   -2.60      -27.86, -3.54   0    188, 7,805    194
R15a   2,426 and 2,718  -4.41     -14.00    -7.43      +2.75, -1.63    0    210, 8,649    215
R15b   0 and 0          +5.65     0         +0.86      +10.02, +8.09   0    115, 4,828    120
R15c   0 and 0          +14.19    0         +2.31      +39.81, +7.69   0    71, 3,057     76
=====  ===============  ========  ========  =========  ==============  ===  ============  ========

R15a differs from R12 only in its constraints and in the thread count of its
placement (4 against 8), which shows how much the overflow at the channel
ends follows the placement. R15c routed with both
setup and hold met, so the ECO stage would keep its database unchanged. The
nets of R15c over the slices are the slice results and reorder logic from a
few cells that repair and legalization put in the channels (30 and 20 nets),
the clock trunk (15), and six others. The pictures ``pictures/r15_top_placed_r15a.png``,
``pictures/r15_top_placed_r15c.png``, ``pictures/r15_top_m7_r15a.png`` and
``pictures/r15_top_m7_r15c.png`` show both layouts, the last two with the signal wires
on M7 alone, all drawn by ``flow/picture.py`` from DEF files without the
supply nets.

The grid is being made denser for the drop at the top, so the same scripts
were run with M7 pairs every 3.125 um in a probe grid. Global routing then
ended with 2,118 tracks of overflow with the scripts of R15a and with none
with those of R15c (setup +3.55 ps after global route).

The density left in the channels was chosen from a sweep, one placement each,
which also shows how much the result moves from one placement to the next.
With the place change alone the first global route ended with 0, 1, 2 and 7
tracks at 10%, 20%, 30% and 40%. With both changes the two global routes
ended with 3 and 1 tracks at 4%, 0 and 0 at 5%, 1 and 1 at 7%, 2 and 9 at
10%, and 0 and 1 at 15%. Every edge left over was over by one track, either
in the replay logic north of the macros near x = 308 um or at the north-east
corner of ``u_slice2``.

Slew and load counts of the ECO stage
-------------------------------------

In R12 the ECO stage's routed repair counted 169 to 191 pins at or over
limits in the rounds that it kept, while sign-off's electrical check passed
13 of 13. Neither side has a limit from the constraints. The SDC sets no
``set_max_transition`` or ``set_max_capacitance`` and the top's limits ask
for none, so the limits are Liberty's, which are 320 ps of transition and each
output's own load limit in the kit's libraries, 300 to 320 ps on the slice
abstract's pins and 227 ps on the reorder macros' inputs. On R12's final
layout with the flow's own extraction, the router's limit report finds no
slew, load or fanout violation at SS or FF, as sign-off does on its own
extraction. The repair's count holds a target of its own in addition, edges
of at most 71.3 ps on nets into or over the slices, against noise from
switching neighbours, which its warnings gave for 129 to 195 pins. The
slices' output drivers take the top's ``out_data`` wires to as much as
272 ps at the slice pin and 276 ps at the far load (81 ps for the median
pin), so that 203 of the 320 ``out_data`` pins are over that target, and all
are within Liberty's 320 ps. None of the 169 to 191 pins is over a limit that
the design has, so none was repaired. A few of them are
listed below with the figures of both sides.

=========================  ========  ========================  =================================
Pin                        Limit     Router, extracted, SS     Sign-off
=========================  ========  ========================  =================================
``wire37697/A``            320 ps    276.2 ps                  269.5 ps SS, 239.7 TT, 226.4 FF
                                                               (the worst pin at every corner)
``u_slice2/out_data[34]``  320 ps    272.1 ps                  at most 269.5 ps
``u_slice1/out_data[38]``  320 ps    250.0 ps                  at most 269.5 ps
``rebuffer23646/A``        320 ps    199.2 ps (167 to 177 ps   at most 269.5 ps
                                     on global routes)
``_60832_/Y``              23.04 fF  5.83 fF                   5.647 fF SS, 5.988 TT, 6.549 FF
                                                               (the worst pin at every corner)
=========================  ========  ========================  =================================

Not done
--------

The floorplan check failed on R15c for its pin sides, because its targets
still put chains 8 to 15 on the north edge and 16 to 39 on the south edge.
The targets and the pin table of section 9.4 of the specification now follow
the new pins; R15b passed the check. The ECO stage, sign-off, flat timing,
the clock-tree, scan shift and spare checks and the IR drop were not run on
the R15 layouts. Each setting was placed once, and the sweep above is the
only measure of the spread between placements.
