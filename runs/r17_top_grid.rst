R17 The top rebuilt: grid from the drop breakdown, logic out of the channels
============================================================================

Run R17 rebuilt the top from the floorplan with three changes: the scan ports
without a functional budget (commit bd7de38), the channel blockages and
west-edge slice chains of run R15, and a grid designed from the breakdown of
run R13. The slice was not rebuilt; its netlist and layout are those of R12.

Grid
----

The breakdown of R13 put 38% of the top's drop on VDD and 50% on VSS at the
slices in the slices' own M6 pins, from the middle of each pin, where
sign-off's drop check feeds a slice's current, to the nearest M7 strap of
its rail (0.70 um on VDD, 1.79 um on VSS). M8 took 28% and 17%, M9 12% and
16%, and V6 was already at the deck's most cuts. Every change that the
breakdown supported went into one run.

========================  =======================================  ==============================================
Layer                     R12                                      R17
========================  =======================================  ==============================================
M7                        0.544 um pairs, 0.544 um apart,          0.544 um pairs, 0.072 um apart, every 6.25 um,
                          every 6.25 um                            one pair straddling the slices' centre line
                                                                   (each strap 0.308 um from it)
M8                        2.0 um every 8.64 um a pair              2.0 um every 6.0 um a pair (1.0 um spacing)
M9                        2.0 um every 12.5 um a pair              the same, with a second strap of each rail
                                                                   between the bump straps
Bumps                     as built                                 unchanged (same 168 points a rail)
========================  =======================================  ==============================================

The M7 pitch over the slices is unchanged, so the top's signals keep the
same M7 tracks; the closer pair leaves a wider gap between pairs.

Results
-------

The table below gives sign-off's ir check (``--only ir``) on the routed top
with each slice charged 38 mW (run R16), and the project's own drop check
with the slices' current spread along their pins (``make ir-spread``).

==========================================  ===============  ===============
Figure                                      R12 layout       R17 layout
==========================================  ===============  ===============
Sign-off, VDD                               3.09%            1.75%
Sign-off, VSS                               3.58%            1.21%
Worst point                                 slice pin middle slice pin middle
Own check (current spread), VDD             2.15%            1.92%
Own check (current spread), VSS             1.96%            1.79%
Own check, worst point                      reorder macro 5  reorder macro 5
==========================================  ===============  ===============

Both are within the top's 2.3% share. With the slice at 0.35% on VDD and
0.39% on VSS (run R12), the rails see at most 2.10% and 1.60% across both
levels.

Routing
-------

Global routing ended with 6 tracks over on 6 gcell edges, every one over by a
single track with free tracks beside it, in the east strip (x = 280 to
340 um, at the reorder macros and the memory pins), against 1,124 in R12 and
none in the four-thread placements of R15. The detailed router left no
violation and routed setup and hold met (+15.89 ps at SS, +8.18 ps at FF), so
the ECO stage kept the routed database unchanged.

Not done
--------

The global-route overflow of 6 tracks was not removed. The macro grid of the
reorder buffer leaves one to three of each macro's 44 M4 rails a rail without
a via where two macros abut (run R13); the solver ties them through the macro,
and this was not changed.
