R23 The top's hold buffers, clock tree and macro grid
=====================================================

Release 1.1 (run R22) carried 4,877 hold buffers at the top. This run finds
their causes on the R22 build, records the figures that release 1.2 is
judged against, and rebuilds the top with a fix at each cause. The slice is
not changed: every slice stage was run again with the changed scripts and
its routed database, final DEF and GDS came out byte for byte those of R22.
Layout stages ran on 8 threads unless a row says otherwise; the trials of
the clock tree ran on 3 threads, and one of them was run again on 8 threads
and gave the same database.

The reports below come from the project's own targets (``make
hold-buffers``, ``hold-probe``, ``worst-paths`` and ``macro-rail-vias``),
run with ``BUILD`` set to the R22 build and, for R23, to the rebuilt one.
``worst-paths`` reads sign-off's release runs of R22 for its endpoints and
reports the paths from the flow's own extraction.

Cause of the hold buffers (R22)
-------------------------------

Each hold buffer is followed forward to the pins that its chain ends on and
back to the pin that drives the chain. Counts and areas (um2) by the stage
that inserted them:

=================  ==============  ==============  ==============
Class              Tree stage      Route stage     Total
=================  ==============  ==============  ==============
Scan inputs        2,194 (166.4)   922 (67.4)      3,116 (233.8)
Port registers     894 (80.5)      0               894 (80.5)
Macro write pins   663 (53.6)      103 (8.0)       766 (61.6)
Other registers    44 (4.2)        42 (3.1)        86 (7.3)
Assembly flops     0               4 (0.3)         4 (0.3)
Driving nothing    11 (0.8)        0               11 (0.8)
All                3,806 (305.5)   1,071 (78.8)    4,877 (384.3)
=================  ==============  ==============  ==============

The classes' paths were read at FF in both modes (``hold-probe``), once as
built and once with every hold buffer removed.

Scan inputs. The chains were stitched by location alone. Of the top's 13,346
scan links, 8,513 joined two flops behind different clock gates, and of the
2,990 scan inputs that carried hold buffers, 2,938 took their data from a
flop behind another gate. The tree gives each gate a subtree of its own,
and two gates' subtrees reached their registers up to 40 ps apart at FF.
Only 96 of those 2,990 inputs missed hold with the buffers removed, and
1,689 had less than the repair's 10 ps margin. One link, in ps::

    launch clock 177.3, capture clock 214.9 (capture - launch +37.6), uncertainty +8.0, CRPR -12.6, library +7.8
    clock-to-output 36.4, then 27.0 in 3 stages (two hold buffers), slack 22.7

Macro write pins. The reorder macros have a typical view only, with a hold
time of 50 ps on their write pins at every corner. Their write clock came
32.1 ps after the registers that launch into them, with the derates; the
write paths kept at least 181 ps of setup slack at SS::

    write_data[508] -> g_macro[7] wdata_in[60]
    launch clock 178.7, capture clock 210.8 (capture - launch +32.1), uncertainty +8.0, CRPR -12.6, library +50.0
    clock-to-output 37.8, then 79.3 in 7 stages (three hold buffers), slack 39.8

Port registers. Every input's budget is ``-min 0`` at the mean arrival of
the top's registers, and the locked limits keep it. A port register at the
mean still needs its hold time, the 8 ps uncertainty and the derates'
spread between the reference register and itself (``pcs_data[169]``: 21.6 ps)
as delay on a path that has almost none, about 34 ps, which took three to
four buffers on each of 287 registers::

    pcs_data[169] -> u_dispatch.beat_data[169]
    launch clock 171.7, capture clock 193.3 (capture - launch +21.6), uncertainty +8.0, CRPR +0.0, library +5.4
    clock-to-output 1.6, then 51.6 in 5 stages (four hold buffers), slack 18.2

Route stage. Its repair ran on global-route parasitics with a 10 ps margin.
The flow's own extraction of the routed top and sign-off's were compared at
all 25,463 endpoints with hold slack below 100 ps at FF (``endpoint_slacks.tcl``
against sign-off's ``sta.tsv``): where the flow read less than 15 ps,
sign-off read at most 2.6 ps less, and 0.4 ps less at the median. Between
the global route and extraction the same endpoints lost up to about 4 ps.

Driving nothing. Eleven buffers behind ``reg_wdata`` and ``reg_addr`` bits
drove no load once setup repair had taken their loads away.

Figures of R22
--------------

==========================================  ==============================
Figure                                      R22
==========================================  ==============================
Hold buffers at the top                     4,877, 384.3 um2
Standard-cell area (sign-off's)             9,064.9 um2
Clock-tree cells and gates at the top       966, 260.3 um2
Standard-cell power, full-rate window       135.66 mW (top's own 32.44)
Sign-off's power at the top                 317.1 mW
Insertion to the top's registers, mean      282.4 / 224.1 / 194.4 ps at
                                            SS / TT / FF
Global-route overflow, first / after        1 / 16 tracks
repair
Spread drop (own check)                     2.368% VDD, 2.264% VSS
Sign-off's drop                             2.19% VDD, 1.95% VSS
Reorder-macro rails without a via           36 of 704
==========================================  ==============================

Worst paths of the released layouts (R22)
-----------------------------------------

Setup at SS in ``func`` and hold at FF in ``shift``, five a level, in
sign-off's order; slack is sign-off's, and the terms after it are the
flow's own report of the same path (``worst-paths``).

``dlx_slice``, setup (logic dominates each; the clock arrivals differ by
less than 20 ps):

======  ========================================  ==============================================
Slack   Start -> end                              What dominates
======  ========================================  ==============================================
+25.1   ``u_chien.term[371]`` ->                  12 stages of XOR and AO logic, 534 ps
        ``u_chien.root_nonzero[118]``
+30.8   ``u_bm.check_lambda[16]`` ->              clock-to-output 144 ps, then 14 stages, 451 ps
        ``u_bm.update_discrepancy[6]``
+31.1   ``u_bm.update_lambda[70]`` ->             clock-to-output 152 ps, then 8 stages with a
        ``u_bm.locator[72]``                      full adder (86 ps)
+40.7   ``u_bm.check_sequence[33]`` ->            clock-to-output 142 ps, then 11 stages, 463 ps
        ``u_bm.update_discrepancy[2]``
+41.7   ``u_chien.term[137]`` ->                  12 stages of XOR and AO logic, 528 ps
        ``u_chien.root_nonzero[54]``
======  ========================================  ==============================================

``dlx_slice``, hold: five scan links (``u_bm`` and ``in_data_q``), +9.0 to
+9.6 ps; each is a flop's clock-to-output (25 to 30 ps) straight into the
next flop's scan input, with the capture clock 16 to 21 ps later.

``dlx_top``, setup:

======  ========================================  ==============================================
Slack   Start -> end                              What dominates
======  ========================================  ==============================================
+32.8   ``u_replay.stall_count[0]`` ->            clock-to-output 118 ps (SDFHx2 RVT), then 12
        ``u_replay.refuse``                       stages, 468 ps
+37.7   ``u_replay.head_moved`` ->                21 stages of compare and select logic, 529 ps
        ``u_replay.slot_attempts[41][0]``
+41.0   ``u_reorder.resolve_tag_window[0]`` ->    17 stages, 536 ps
        ``u_replay.nak_pending[61]``
+42.6   ``u_replay.head_moved`` ->                21 stages, 530 ps
        ``u_replay.slot_state[28][0]``
+42.8   ``u_replay.head_moved`` ->                20 stages, 537 ps
        ``u_replay.slot_attempts[45][0]``
======  ========================================  ==============================================

``dlx_top``, hold: five scan links between two ``u_reorder.g_assembly``
words behind different clock gates, +6.7 to +7.8 ps; in each, the capture
clock comes 32 to 36 ps after the launch clock, and the flop's 36 to 40 ps
of clock-to-output is the whole data path.

Changes
-------

Each change answers one of the causes above; the slice keeps its scripts'
behaviour, and each change is limited to the top where it would otherwise
reach the slice.

* Scan order by clock gate: the top's flops are grouped by the gate that
  drives them before each clock domain is cut into chains, the groups west to
  east, each as a serpentine through 10 um columns. Links that cross gates
  fell from 8,513 to 80; the summed distance between linked flops rose from
  48,346 to 54,420 um.
* The reorder macros' gates hang three tree levels above the nearest
  register's leaf instead of two.
* Hold repair at the top moves from the route stage to the ECO stage, on
  extracted wires, with a 5 ps margin, run whenever routed hold is under it.
* Buffers that hold repair leaves driving nothing are removed.
* The reorder macros' grid keeps its halo on the pin edges only, so that its
  M5 straps reach the macros' abutting edges; ``macro-rail-vias`` now finds a
  via on each of the 704 rails, against 36 rails without one on the R22
  floorplan, and its planted fault (one rail's vias taken out) fails it.

Trials
------

Each trial started from the stage that it changed. "Tree" figures are the
tree stage's own, on placement parasitics; the rest are the routed top's.

=====  ====================================  ==========  =========  ============  =============  ===========
Trial  Change                                Hold bufs   Ins. tree  Overflow      Setup / hold   Result
=====  ====================================  ==========  =========  ============  =============  ===========
A      scan order, macro gates up            1,505 tree  320.4                                   kept
B      A, unit gates x4                      941 tree    310.0                                   see x8
C      A, 240 um between tree buffers        1,076 tree  383.2                                   dropped
D      A, unit gates x8DC                    1,711 tree  352.4                                   dropped
E      A, unit gates x5                      1,835 tree  294.9                                   dropped
x1     A, routed                             2,382       320.4      27 / 56       +10.7 / +6.9   dropped
x2     B, buffers without loads removed,     1,478       310.0      8 / 14        +21.8 / +9.3
       routed
x3     x2, east strip 54 um, macro grid      1,966       313.9      4 / 6         router left    stopped
       halo                                                                       439
x4     x3, macros 4.32 um further east,      1,453                  11 / 22       +1.2 / +12.6   dropped
       tap-free strips
x5     x2, macro grid halo (strip 48 um)     1,709                  6 / 11        +22.8 / +10.0
x6     x5, density caps before the macros    --                     259,543 / --  --             stopped
       and north of them
x7     x5, global route held to 50 rounds    --                     6 / --        --             no change
x8     x5, top's hold repaired in the ECO    1,150                  6 / 7         +30.7 / +9.1   port window
       stage
x9     x8 with unit gates x2 again           1,190       300.7      6 / 8         +24.8 / +5.2   kept (R23)
=====  ====================================  ==========  =========  ============  =============  ===========

Overflow is the first and the after-repair global route's, in tracks; setup
and hold are the flow's, after the ECO stage. x3's router stopped with 439
violations on M4 before the east macro column's pins: with the stack 6 um
further east, the core grid's M2-to-M5 via stacks stood at the pin edge.
x4 placed the stack a grid pitch further east and split the density strips
around the tap columns, which the placer refused under them; its overflow
then gathered north-west of the macros, and setup fell to +1.2 ps. x6's caps
spread the placement so far that the first route was 259,543 tracks over.
In x7 the router ended after its sixth round whatever its limit.

In x8 the ungated leaves' registers stood 38.4 ps before the mean arrival at
SS, beyond the 33.9 ps in which the port registers must stay (``make
clock-skew``): unit gates of x4 brought the gated subtrees later against
the ungated leaves. With x2 gates again (x9) the port registers stood -28.8
to +10.0 ps from the mean, and the insertion came out as short.

The rebuilt top (R23)
---------------------

Commit acd547f holds the changes; the build of x9 is the rebuilt top.

Hold buffers by stage and class (``hold-buffers``):

=================  ==============  ==============  ==============
Class              Tree stage      Route and ECO   Total
=================  ==============  ==============  ==============
Port registers     800 (68.0)      0               800 (68.0)
Other registers    284 (21.0)      3 (0.2)         287 (21.3)
Scan inputs        80 (6.1)        9 (0.7)         89 (6.8)
Macro write pins   12 (0.9)        0               12 (0.9)
Assembly flops     1 (0.1)         1 (0.1)         2 (0.1)
All                1,177 (96.1)    13 (1.0)        1,190 (97.1)
=================  ==============  ==============  ==============

The ECO stage found routed hold at +5.21 ps and setup at +24.75 ps and left
the routed database as it was. Of the 287 other registers, 141 are
``u_reorder.write_data`` and 136 ``u_drain.command_buffer``; 767 of the 800
port-register buffers stand behind ``pcs_data``, whose budget the locked
limits fix.

==========================================  ==============  ==============
Figure                                      R22             R23
==========================================  ==============  ==============
Hold buffers at the top                     4,877           1,190
Their area                                  384.3 um2       97.1 um2
Standard-cell area                          9,064.9 um2     8,638.6 um2
Clock-tree cells and gates                  966, 260.3 um2  671, 178.4 um2
Standard-cell power, full-rate window       135.66 mW       133.45 mW
Idle share                                  6.35%           5.94%
Insertion to the top's registers at SS      282.4 ps        262.0 ps
Insertion at TT / FF                        224.1 / 194.4   204.6 / 175.7
Skew at SS / TT / FF                        59.0 / 46.5 /   77.1 / 63.2 /
                                            39.6 ps         57.4 ps
Port registers from the mean at SS          -22.1 to +8.7   -28.8 to +10.0
Flat timing, setup at SS / hold at FF       +16.50 / +6.32  +16.50 / +5.21
Global-route overflow, first / after        1 / 16          6 / 8
repair
Spread drop VDD / VSS (limit 2.3%)          2.368 / 2.264%  1.452 / 1.828%
Reorder-macro rails without a via           36              0
==========================================  ==============  ==============

The standard-cell area above is summed over the routed netlist without
fill, decap and taps, which gives sign-off's 9,064.9 um2 for R22. Insertion,
skew and the port window are ``make clock-skew``'s, without derates; flat
timing is ``make flat-timing``'s; power is ``make idle-power``'s; the spread
drop is ``make ir-spread``'s, whose worst node moved to
``u_reorder.g_macro[6]`` (VDD 1.452%, VSS 1.828%).

Global route
------------

The first global route ends 6 tracks over on 6 gcell edges and the second,
after setup repair, 8 on 8, each edge over by one track with free tracks
beside it, on M3 and M6, at the east memory pins (x = 329 to 332 um), before
the macros' west pins (x = 291 to 293 um) and north-west of the macro stack
(x = 304, y = 181 to 185 um). The router's tightest area is 106% of what
detailed routing can fill, and detailed routing leaves no violation. Three
different attempts in this run (a wider east strip, density caps, a longer
congestion search) and four in R21 did not remove it; the best after-repair
figure is R23's 8 tracks, the best first-route figure R22's 1 track.

Revision A1 on the rebuilt top
------------------------------

The top's ECO step found its spares by query: group 75 (two INV, NAND2, two
NOR2, AO22 and the flop) and the AO22 of group 33, 8 gates, as in R22, and
linked the flag's flop into top chain 3 between ``u_regs.access_data[13]``
and ``access_data[12]`` (1,893 to 1,894 flops). It reported at least 84.4 ps
of setup at SS and 25.6 ps of hold at FF through its gates and scan hops.
The router left no violation.

Sign-off of the rebuilt top
---------------------------

Sign-off's whole run of the rebuilt top (``signoff run
signoff/dlx_top.toml -j 8`` into its own folder, without ``--record``) ended
``SIGNOFF FAIL``: 28 checks passed and two failed. ``levels`` asks for the
slice's own sign-off run in the same build, which was not made there (the
slice's layout is that of R22, whose run passed); ``record`` compares the
figures with ``runs/signoff.csv``, which holds release 1.1's, and cell area
(8,638.6 against 9,064.9 um2) and wire length (434,722 against 458,100 um)
differ beyond its tolerance. Every check of the layout passed, the default
DRC draw (150 of the die's 748 windows) among them. Its lines are in
``excerpts/r23_dlx_top_signoff.txt``.

==============================  ==============  ==============
Figure                          R22             R23
==============================  ==============  ==============
Setup slack, worst corner       +32.80 ps       +31.02 ps
Hold slack, worst corner        +6.69 ps        +4.94 ps
Power at TT                     317.1 mW        314.9 mW
Static drop, VDD                2.19%           2.19%
Static drop, VSS                1.95%           1.95%
Cell area                       9,064.9 um2     8,638.6 um2
Wire length                     458,100 um      434,722 um
Clock skew (sign-off's)                         62.2 ps
Port skew (sign-off's)                          26.3 ps
==============================  ==============  ==============

Both levels together drop 2.66% on VDD and 2.44% on VSS (``make ir-split``
with the slice's run of R22 and this run of the top).

Drop at the reorder macros
--------------------------

``checks/ir_breakdown.py`` split sign-off's drop at the worst reorder macro by
level, from sign-off's own ir files of R22 (release run) and of the run above,
with each slice fed at the middle of its pins as sign-off feeds it. In R22 it
found M4 pins that no via reached on all eight macros, and none in R23. The
grid split (each level's part of the same drop over the whole upper grid), in
mV, is given below.

===========  ==============  ==============  ==============  ==============
Level        VDD, R22        VDD, R23        VSS, R22        VSS, R23
             ``g_macro[5]``  ``g_macro[5]``  ``g_macro[6]``  ``g_macro[6]``
===========  ==============  ==============  ==============  ==============
Below M6     1.456           3.213           1.867           1.766
M6           0.583           0.588           0.592           0.744
V6           0.306           0.743           0.346           0.311
M7           1.814           0.090           1.621           2.098
V7           0.167           0.319           0.273           0.263
M8           1.932           2.587           2.679           2.732
V8           0.261           0.232           0.317           0.290
M9           2.331           0.564           3.094           2.764
Total        8.852 (1.26%)   8.336 (1.19%)   10.789 (1.54%)  10.969 (1.57%)
===========  ==============  ==============  ==============  ==============

In sign-off's model the macros stay well within the share in both runs, and
the worst nodes of both rails remain the slices' pins (2.19% and 1.95%). The
spread drop check, which spreads each slice's current along its pins, read
2.368% and 2.264% at the macros in R22 and reads 1.452% and 1.828% in R23.
Which part of the rebuilt top (the vias on every rail, or the placement and
currents of the rebuilt top) moved that figure was not separated by a run
with one change alone.

Own checks on the rebuilt top
-----------------------------

==================  ============================================================
Check               Result
==================  ============================================================
clock-skew          every judged limit met at SS, TT and FF (table above)
flat-timing         setup and hold met in both modes at SS and FF
idle-power          7.92 of 133.45 mW, 5.94% (15%)
ir-spread           VDD 1.452%, VSS 1.828%, both within 2.3%
ir-split            2.657% VDD, 2.443% VSS (3%)
macro-rail-vias     every rail of the 8 macros has a via; the planted fault
                    fails it, and the R22 floorplan fails it with 36 rails
vt-share            SLVT 15.35% slice, 10.16% top, 14.03% overall (25%)
spares              top 76 groups, 20.4 um, 1.01% (25 um, 2%)
floorplan-report    29 of 29 top targets met
scan-shift-top      40 chains shift
a1-equiv            both A1 netlists equivalent to the patched RTL
a1-on-a0-equiv      the A1 top on the A0 slice equivalent
a1-scan-shift       8 slice and 40 top chains, in both forms
a0-base-layers      15 layers of the top match the record written again from
                    this build; the slice's rows are unchanged
a1-base-layers      15 layers match for both forms of the A1 top
slice-power         busiest slice at the top 50.51 mW (``u_slice1``), within the
                    51 mW charge; the top's own cells and macros 110.9 mW
                    (113.1 in R22), its clock 5.16 mW (6.37)
==================  ============================================================

DRC draws
---------

Sign-off's DRC check samples 150 of the die's 748 windows a run. Besides the
default draw of the whole run above, draws with other seeds were made on the
rebuilt top, each with ``signoff run signoff/dlx_top.toml --only drc --seed
N`` (``-j 4`` for seeds 1 and 2, ``-j 5`` for seeds 3 to 5) into its own
folder and each to its end:

=====  ========================================  ==========================
Seed   Verdict                                   Excerpt
=====  ========================================  ==========================
1      PASS, 0 violations (3 of 3 items)         ``r23_dlx_top_drc_seed1``
2      PASS, 0 violations (3 of 3 items)         ``r23_dlx_top_drc_seed2``
3      PASS, 0 violations (3 of 3 items)         ``r23_dlx_top_drc_seed3``
4      PASS, 0 violations (3 of 3 items)         ``r23_dlx_top_drc_seed4``
5      PASS, 0 violations (3 of 3 items)         ``r23_dlx_top_drc_seed5``
=====  ========================================  ==========================

A run with ``--only`` is no sign-off, so each ends ``SIGNOFF PARTIAL`` with
its one check passed. Markers in the 15 rules that the kit's own cells break
too are not judged, as in every run.

Not done in this run
--------------------

A whole ``make signoff`` from a clean checkout, the release bars, the A1
bench and planted faults, sign-off's runs of the A1 configurations, the
and the hand-off views were not run on the rebuilt top here. No full-die
DRC run was made.
