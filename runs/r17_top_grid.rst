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
Worst point                                 middle of a      middle of a
                                            slice pin        slice pin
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

Whole sign-off runs
-------------------

Sign-off's whole run of the slice (R17, the layout of R12 against the
limits of RTL freeze) passed every check: SIGNOFF PASS, 27 checks, setup
+25.1 ps, hold +9.0 ps, drop 0.39%. The top's whole run on the R17 layout
passed 27 checks and failed one, ``sdc``, on the scan ports in functional
mode:

::

    FAIL  sdc          19 of 21 items passed, 706 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 37 more: [0, 0] ns
             against the mean clock arrival at SS (max above 0)

The constraints gave those ports a delay of 0 ps, which the locked entry
for scan ports in functional mode ([0.0, 0.0], no outside budget) was meant
to allow. Two trials of the sdc check alone, each with its own output
folder, showed that the check asks for a -max above zero: with -max 1 ps the
core-clock scan ports passed, and with -min -1 ps and -max 0 they still
failed. The ports now take -max 1 ps, the smallest delay that the
constraints state, which only tightens their paths (commit c53ed07).

R18
---

The constraints take part in every stage's content stamp, so the top was
rebuilt from synthesis (commit c53ed07; the netlist was unchanged). The new
placement ended global routing with 5 tracks over on 5 gcell edges, each
over by one track with free tracks beside it, and routed with no violation,
setup +11.33 ps at SS and hold +6.72 ps at FF, so the ECO stage again kept
the routed database. Sign-off's whole run of R18 passed every check: SIGNOFF
PASS, 28 checks.

=====================================  ===============  ===============
Figure (sign-off, whole run)           R12              R18
=====================================  ===============  ===============
Verdict                                OPEN (ir)        PASS
Setup slack, worst mode and corner     +10.7 ps         +18.9 ps
Hold slack, worst mode and corner      +5.3 ps          +5.6 ps
Drop, VDD                              4.14% (51 mW)    1.75% (38 mW)
Drop, VSS                              4.80% (51 mW)    1.21% (38 mW)
Power at TT                            296.1 mW         243.4 mW
Coverage, lines and branches           99.4%, 99.1%     99.4%, 99.1%
Mutants, all and control               28/30, 18/20     28/30, 18/20
DRC, 150 of 748 windows                0                0
=====================================  ===============  ===============

The excerpts are in ``excerpts/r17_dlx_slice_signoff.txt``,
``excerpts/r17_dlx_top_signoff.txt`` (the run that failed ``sdc``) and
``excerpts/r18_dlx_top_signoff.txt``. The deck ran on two other draws of 150
windows each (``--seed 2`` and ``--seed 3``) on the R17 layout and again on
the R18 layout, each with its own output folder, with no marker in a judged
rule (``excerpts/r17_dlx_top_drc_seed2.txt``, ``r17_dlx_top_drc_seed3.txt``,
``r18_dlx_top_drc_seed2.txt`` and ``r18_dlx_top_drc_seed3.txt``).
