==============================
Walleyen-DLX Integration Notes
==============================

``dlx_top``, the link decoder and memory ECC transcoder, is taken into the
chip as one hard block of 339.7 x 213.0 um in ASAP7, closed for 1.475 GHz at
SS, 0.63 V, 100 C. It holds four hardened decoder slices (``dlx_slice``, placed
as ``u_slice0`` to ``u_slice3`` from north to south), the dispatcher in a
west strip, and the reorder buffer, replay control, drain and register block
in an east strip, with 16 register-file macros in all. The block has no
supply pins and is fed from the chip's bumps on its M9 straps. Its ports and
registers are specified in the Walleyen-DLX Interface, and the design behind
them in the Walleyen-DLX Specification.

Two revisions are handed off. A0 is the layout that closure ends with, and A1
changes it in metal only (section 8). The A0 top of release 1.3 is the
layout of run R25, which run R26 rebuilt byte for byte from a clean checkout,
and it holds the slice layout of run R12. Releases 1.1 and 1.2 held the tops
of runs R22 and R23, whose outline, pins and bumps it keeps. Outline, pins,
bumps, clock tree and port budgets are the same in A0 and A1, so the figures
of A0 below hold for A1 unless section 8 says otherwise. Each figure names
the run that made it.


1 Outline and layers
====================

The outline of both levels is given below. The top's figures are those of the
floorplan report of run R26, at an aspect of 1.59:1 with a core space of
1.08 um on each side. The slice's layout is that of run R12, built again in
runs R22 to R26 and equal to it below M1.

=============  ================  =============  ==================  ============
Level          Die               Die area       Core                Run
=============  ================  =============  ==================  ============
``dlx_top``    339.7 x 213.0 um  72,369 um2     337.6 x 210.9 um    R26
``dlx_slice``  249.5 x 40.2 um   10,039 um2     247.4 x 38.07 um    R12
=============  ================  =============  ==================  ============

The use of each metal layer over the block is listed below. The block's wires
and grid cover its whole area, so the chip routes no wire across it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layers
     - Use
   * - M1
     - Cell rails of both levels
   * - M2 to M6
     - Signals of both levels, with cell rails on M2 and grid straps on M5
       and M6 every 4.32 um. The top's pins are on M4 and M5, and the
       slices' supply pins on M6
   * - M7
     - Signals of the top, which cross the slices from north to south, and
       grid pairs of 0.544 um straps every 6.25 um
   * - M8
     - Grid only. Over the slices two VDD straps for each VSS strap, 1.3 um
       wide in a pattern of 6.9 um; elsewhere 2.0 um straps in a pair every
       6.0 um
   * - M9
     - Grid only, 2.0 um straps in a pair every 12.5 um with a second strap
       of each rail between the bump straps. The bumps land on M9
       (section 4.2)


2 Pins
======

Pins are placed on M4 on the east and west edges and on M5 on the north and
south edges. They are listed below by edge, with the counts of the floorplan
report of run R26, 737 in all. The place of each pin is given in the
abstract (section 9).

.. list-table::
   :header-rows: 1
   :widths: 10 8 70 12

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``pcs_valid``, ``pcs_sof`` and ``pcs_data``
     - 258
   * - West
     - M4
     - Bits 8 to 39 of ``scan_in`` and ``scan_out``. The 16 bits of slice s
       (8s+8 to 8s+15) stand beside the channel under ``u_slice<s>``
     - 64
   * - East
     - M4
     - ``mem_line_*`` and ``mem_cmd_*``
     - 293
   * - North
     - M5
     - ``lnk_*`` and ``reg_*``, ``reg_clk`` and ``reg_rst_n`` among them,
       over the east strip at the north-east corner
     - 103
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, and bits 0 to 7 of
       ``scan_in`` and ``scan_out``
     - 19

Each slice has its scan pins on its south edge, so its eight chains leave the
block by the west edge beside the channel below that slice. Chains from the
north or south edge would cross up to three slices on M7, which the top's
signals and grid share (run R15). The top's chains 0 to 7 stay on the south
edge.


3 Clocks and port budgets
=========================

3.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other
and meet only in the register block through synchronizers.

=============  ======  ==============================  ===============
Clock          Edge    ``func``                        ``shift``
=============  ======  ==============================  ===============
``core_clk``   south   677.9 ps (1.475 GHz)            5 ns (200 MHz)
``reg_clk``    north   10 ns (100 MHz), asynchronous   5 ns (200 MHz)
=============  ======  ==============================  ===============

The constraints give both clocks 20 ps of setup and 8 ps of hold uncertainty,
and 5% early and late variation on cells and nets. They drive all inputs from
a BUFx4 cell of the kit and load all outputs with 5 fF. The ``core_clk`` pin
stands below the slices' clock pins (x = 168.3 um in runs R22 to R26), so that
the trunk runs straight north to them. The tree is built inside the block
from the pin to the leaves of both levels.

3.2 Insertion delay
-------------------

Port budgets count from the mean arrival of ``core_clk`` at the top's
registers (Walleyen-DLX Specification, section 8.3). Chip integration
therefore balances its clock against that mean. The chip's registers at the
far end of a port path are taken to see their clock edge at the same time as
that mean, and any difference between the two comes out of the budget outside
the block.

The insertion delays from the ``core_clk`` pin are given below in ps, as the
mean with the earliest and latest arrival in parentheses. They were measured
without on-chip variation by the clock tree check on the flat routed design
of run R26 (top and four slices with their parasitics, functional mode). The
first row is the figure that the chip balances against.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - SS
     - TT
     - FF
   * - Registers of the top (port budget reference)
     - 342.5 (306.1 to 360.1)
     - 272.0 (245.1 to 285.7)
     - 236.0 (214.4 to 247.7)
   * - Port registers of the top (582)
     - 340.6 (329.5 to 359.6)
     - 271.8 (263.5 to 285.2)
     - 236.9 (229.2 to 247.3)
   * - ``core_clk`` pins of the four slices
     - 173.2 (171.2 to 175.3)
     - 139.5 (137.5 to 141.5)
     - 122.6 (120.6 to 124.6)
   * - Registers and macros of the four slices
     - 316.9 (300.9 to 333.0)
     - 251.9 (242.9 to 268.4)
     - 219.0 (210.9 to 236.3)
   * - All register and macro clock pins of both levels
     - 331.1 (291.4 to 360.1)
     - 263.0 (230.5 to 285.7)
     - 228.4 (199.6 to 247.7)

The tree of release 1.3 reaches the top's registers 80 ps later at SS than
that of release 1.2, which read 262.0, 204.6 and 175.7 ps at SS, TT and FF
(runs R23 and R24). The clock tree script is unchanged, and the tree was
built again on the resynthesized top. It now takes five buffers from the pin
to each slice's ``core_clk`` pin. The cause of the longer insertion has not
been traced. The chip must balance against the figures above, not those of
release 1.2.

Insertion delay is not limited. The same check holds the skew limits of the
Walleyen-DLX Specification, section 8.3, on late arrivals with the 5% derate,
and met all of them at each corner in run R26. Its figures are given
below in ps.

===========================================  ================  =============  =============  ============
Figure                                       Limit             SS             TT             FF
===========================================  ================  =============  =============  ============
Skew over all sinks of both levels           120               72.2           58.0           50.5
Port registers from the mean                 33.9 either side  -13.6 to 17.9  -8.9 to 13.8   -7.1 to 11.9
Spread of the four slice ``core_clk`` pins   17.2              4.3            4.2            4.2
===========================================  ================  =============  =============  ============

No insertion delay is published for ``reg_clk``. The register port's budgets
count from the mean arrival of ``reg_clk`` at its registers, and leave
5.98 ns inside the block at SS (Walleyen-DLX Specification, section 8.2).

3.3 Port budgets
----------------

The budgets outside the block are listed below. Each counts from the mean
arrival of the port's clock at the top's registers. The minimum outside delay
is 0 on all ports, so the block meets hold with no delay outside it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - ``pcs_*``
     - in
     - ``core_clk``
     - 270 ps
     - 2 ns
   * - ``mem_line_ready``, ``mem_cmd_ready``
     - in
     - ``core_clk``
     - 340 ps
     - 2 ns
   * - ``mem_*`` data, valid and last
     - out
     - ``core_clk``
     - 305 ps
     - 2 ns
   * - ``lnk_*``
     - out
     - ``core_clk``
     - 370 ps
     - 2 ns
   * - ``reg_*``
     - in and out
     - ``reg_clk``
     - 4 ns
     - 2 ns
   * - ``scan_*``
     - in and out
     - both
     - none
     - 2 ns

The scan ports carry no functional transfer, so they have no budget in
``func`` and the tester's budget binds them in ``shift``. All outputs are
driven from flops, and each input lands in a flop next to its pin, except
the two ready inputs, which also enable their stream's output register in the
same cycle (Walleyen-DLX Interface, section 1). Sign-off met all budgets in
both modes at each corner in runs R22 to R26. The flat timing of run R26,
top and slices together, met setup with +12.61 ps at SS and hold with
+5.40 ps at FF (release 1.2, run R24: +16.50 ps and +5.21 ps).


4 Power and supply
==================

4.1 Power
---------

Power is taken at TT from the testbench's ``workload`` run on the routed
netlists of both levels, over its steady full-rate stretch: frames 300 to
1,100 entering every four cycles, from 1,270.9 to 3,440.5 ns (3,200 cycles),
whose bounds the run prints as figures. The simulation has no cell delays, so
glitch power is left out. The register-file figures rest on the kit's
register-file models and are estimates.

Sign-off's power check takes that stretch at both levels. It adds 3 mW for
each 64x64 macro and 4 mW for each 128x64 macro to the macro's Liberty power,
and at the top it counts each slice at 51 mW, the slice's own sign-off
figure rounded up (Walleyen-DLX Specification, section 9.5). The figures are
given below in mW.

.. list-table::
   :header-rows: 1
   :widths: 66 14 20

   * - Figure
     - mW
     - Run
   * - Top with its four slices, each slice counted at 51 mW
     - 317.0
     - R26
   * - Slice, its own sign-off run
     - 50.96
     - R26
   * - Busiest slice at the top on the same stretch (``u_slice0``), with
       sign-off's extracted parasitics
     - 50.83
     - R26, slice-power
   * - Top's own cells, and its macros at their Liberty power
     - 81.07
     - R26, slice-power

The figure to plan the block's share of the chip's supply with is the top's
317.0 mW. Release 1.2 read 314.9 mW (run R24) and release 1.1 317.1 mW (run
R22). Release 1.0 published 243.4 mW, the average of the whole
``workload`` run with each slice counted at 38 mW (run R18); that run holds
the reset, the register writes, the wait for the link, the drain and the
counter reads, in about a third of its cycles no frame enters, and it is no
longer used.

The idle-power check compares the same full-rate window with an idle window
of 600 cycles with both clocks running and no frames, with Liberty power
alone on the macros. Its figures are given below in mW (run R26).

=======================================  ===========  =======
Part                                     Full rate    Idle
=======================================  ===========  =======
Top, cells outside the slices            32.34        7.71
``u_slice0``, cells                      28.91        0.26
``u_slice1``, cells                      27.76        0.26
``u_slice2``, cells                      28.29        0.26
``u_slice3``, cells                      17.69        0.26
Standard cells in all                    134.98       8.74
Register-file macros, Liberty power      109.90       2.06
=======================================  ===========  =======

Idle standard-cell power is 6.47% of full-rate standard-cell power, against
a limit of 15% (release 1.2, run R24: 5.94%). A slice's root clock gate
closes when it holds no frame, and ``u_slice3`` draws less at full rate
because it takes fewer frames from the dispatcher. With the macros' Liberty
power the full-rate window reads 244.9 mW. Sign-off's 317.0 mW on the same
window adds 56 mW to the macros (3 mW to each of the eight frame-buffer
macros and 4 mW to each of the eight reorder macros) and counts every slice
at 51 mW, although ``u_slice3`` draws 35.1 mW at the top (slice-power,
run R26).

4.2 Supply and bumps
--------------------

The block has two supply nets, VDD and VSS, at 0.7 V nominal and 0.63 V at
SS. It has no supply pins. Its analysis assumed the bump array below, in the
block's coordinates with the origin at the lower-left corner of the die. Each
rail has a column of bumps on an M9 strap every 25 um across the die, with a
bump every 50 um along the column, and the two rails are staggered.

=====  ======================================  ================================  =====
Rail   Columns, x (um)                         Bumps along a column, y (um)      Bumps
=====  ======================================  ================================  =====
VDD    12.33 + 25k, k = 0 to 13 (to 337.33)    21.90, 71.90, 121.90, 171.90      56
VSS    6.08 + 25k, k = 0 to 13 (to 331.08)     42.58, 92.58, 142.58, 192.58      56
=====  ======================================  ================================  =====

The places are those that the floorplan wrote in runs R12 to R26, unchanged
between them. A bump's pad is 8 um across and lands on 8 um of its 2.0 um M9
strap, and the drop analysis takes each bump as three supply sources 4 um
apart along the strap. The chip's bump array must keep these places and this
pitch for both rails. A bump that moves or is left out invalidates the
figures of section 4.3, and the block's drop must then be analyzed again with
the chip's array.

4.3 IR drop
-----------

Static IR drop must stay within 3% on each rail across both levels, and the
drops of the two levels add. The budget is split as listed below, with the
drops that sign-off's ir check measured at steady full rate (section 4.1).

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 10 10 22

   * - Level and path
     - Share
     - At 0.7 V
     - VDD
     - VSS
     - Run
   * - ``dlx_slice``, M6 supply pins to cells
     - 0.7%
     - 4.9 mV
     - 0.47%
     - 0.50%
     - R26
   * - ``dlx_top``, bumps to top cells and slice pins
     - 2.3%
     - 16.1 mV
     - 2.19%
     - 1.95%
     - R26
   * - Both levels
     - 3%
     - 21 mV
     - 2.66%
     - 2.44%
     - R26, ir-split

In the top's analysis each slice draws 51 mW at its supply pins, fed at the
middle of each of its M6 pins, and each reorder macro draws 4 mW over its
Liberty power. The worst points are the middle of a VDD pin of ``u_slice0``
and of a VSS pin of ``u_slice3``. The analysis takes each bump as an ideal
source, so the drop in the package and the bumps is not in these figures.
The project's spread drop check, which spreads each slice's current along
its pins, reads 1.46% on VDD and 1.84% on VSS, at a reorder macro
(``u_reorder.g_macro[6]``), within the top's 2.3% share (run R26). In
release 1.1 it read 2.37% on VDD (run R22): where two reorder macros abut,
their grid then left 36 of their 704 M4 rails without a via, and every rail
now has one (Walleyen-DLX Specification, section 9.5). On the whole ``workload`` run of release 1.0 the top
read 1.75% and 1.21% (run R18).


5 Reset and link start
======================

5.1 Resets
----------

Each clock domain has an asynchronous, active-low reset pin, ``core_rst_n``
on the south edge and ``reg_rst_n`` on the north edge. Each is synchronized to
its own clock through two flops, and all logic resets synchronously from it,
so both clocks must run throughout a reset (Walleyen-DLX Specification,
section 7.2). The timing of each pin is listed below (Walleyen-DLX Interface,
section 10).

==============  ======================  =============================  ============================
Pin             Held low at least       Outputs at reset values        Logic out of reset
==============  ======================  =============================  ============================
``core_rst_n``  16 ``core_clk`` cycles  within 6 cycles of the fall    3 to 6 cycles after the rise
``reg_rst_n``   8 ``reg_clk`` cycles    within 6 cycles of the fall    3 to 6 cycles after the rise
==============  ======================  =============================  ============================

At power-up the block is started in the steps below.

1. Run both clocks, then hold both resets low for at least their minimum
   time. They may be released in either order.
2. Start register accesses. An access may start in the first ``reg_clk``
   cycle after ``core_rst_n`` rises and is acknowledged once the core is out
   of reset. After ``reg_rst_n`` rises, ``reg_req`` may be raised in the
   first ``reg_clk`` cycle, and no access starts until 3 ``reg_clk``
   cycles after the reset ends.
3. Where the reset values of QUIET (512) and STALL_TIMEOUT (1024) do not
   suit the link, write QUIET with at least the link round trip in
   ``core_clk`` cycles and STALL_TIMEOUT with more than the round trip.
4. Write CTRL with LINK_EN (bit 0) at 1, and CORRECT_EN (bit 1) at 1 to
   keep correction on.
5. ``lnk_up`` rises exactly QUIET + 1 ``core_clk`` cycles after the cycle in
   which LINK_EN reads 1. The far transmitter restarts at sequence number 0
   when it sees ``lnk_up`` rise and may send a frame in that first cycle.

Until ``lnk_up`` rises, PCS beats are dropped, and each dropped beat with
``pcs_sof`` is counted in CNT_DOWN.

5.2 Reset of one domain and link restart
----------------------------------------

A core reset alone is a link restart, because the far transmitter is not
reset with the core. It clears all core state, the slices included, with the
configuration, the counters and LINK_EN. Frames that were not released before
the reset are lost and are counted by the far end, and lines and commands of
released frames that the memory side had not yet taken are lost, since the
streams stop at the reset. The link then starts again with steps 3 to 5 above.
Firmware must not write CTRL with LINK_EN set while a core reset can begin.
A write acknowledged more than 6 ``reg_clk`` cycles after ``core_rst_n``
falls is performed after the reset, with QUIET at its reset value, and one
acknowledged earlier may be cleared by the reset (Walleyen-DLX Interface,
section 10.2).

A register reset alone clears only the handshake state of the ``reg_clk``
side. The core, its configuration and counters, and the link keep running.
The host holds ``reg_req`` at 0 during the reset, and an access that the reset
cut short may or may not have taken effect, so firmware reads the register
again. What each port does during and after each reset is given in the
Walleyen-DLX Interface, section 10.


6 Scan and test mode
====================

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz. ``scan_en``
opens all clock gates through their test enable, so the scan flops take each
shift edge. In ``func`` mode the chip must hold ``scan_en`` at 0. The block has
40 chains, mapped to the ports as below.

=========================  =================================================
Port bits                  Chains
=========================  =================================================
``scan_in[7:0]``           Top chains 0 to 7
``scan_in[8s+15:8s+8]``    Chains 0 to 7 of ``u_slice<s>``, s = 0 to 3
``scan_out``               Same mapping as ``scan_in``
=========================  =================================================

The chain lengths of A0 are listed below, as the scan-shift check measured them
on the netlists of run R26. It shifted 2,150 cycles through all 40 chains and
compared each chain's output with its polarity.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Chains
     - Port bits
     - Clock
     - Flops
     - Inverts
   * - Top chains 0 to 2, 4 and 5
     - 0 to 2, 4 and 5
     - ``core_clk``
     - 1,893 each
     - yes
   * - Top chains 3 and 6
     - 3 and 6
     - ``core_clk``
     - 1,894 each
     - no
   * - Top chain 7
     - 7
     - ``reg_clk``
     - 102
     - no
   * - Chains 0 and 4 of each slice
     - 8s+8, 8s+12
     - ``core_clk``
     - 330
     - no
   * - Chains 1 to 3 and 5 to 7 of each slice
     - the others
     - ``core_clk``
     - 331
     - yes

The kit's scan flop has only an inverting output, so a chain with an odd
number of flops inverts its data. No chain mixes clock domains, which is why
the ``reg_clk`` registers form top chain 7, and synchronizer flops are not
scanned. The top's flops are ordered clock gate by clock gate before they are
cut into chains, so that a chain changes gate only where a gate's group ends.
In A1 top chain 2 holds one flop more (section 8). The chains exist
only in the layout netlists. In the RTL ``scan_out`` is tied to 0.


7 Registers
===========

The register port is a four-phase request and acknowledge on ``reg_clk``,
with a 16-bit byte address and 32-bit data. The register map, its fields and
its counters are specified in the Walleyen-DLX Interface, section 7, and the
handshake and its timing in section 6 of the same document. Revision A1 adds
the POISONED bit of STATUS (Walleyen-DLX Interface, section 12.1).


8 Revision A1
=============

A1 is the A0 layout of both levels changed in metal only. No cell is added,
moved or resized, and each change is made of spare cells, at most 30 gates.
The two changes are listed below (Walleyen-DLX Specification, section 11, and
Walleyen-DLX Interface, section 12).

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 8 12

   * - Change
     - Level
     - Seen at the ports and registers
     - Gates
     - Spare groups
   * - Ten-error frames
     - ``dlx_slice``
     - A frame with ten bit errors fails and is replayed like any failed
       frame, and its fourth failure poisons its line. Nine errors are still
       corrected
     - 4
     - 18
   * - Poisoned-line flag
     - ``dlx_top``
     - STATUS bit 1 (POISONED, RW1C) is set by each release of a poisoned
       number and held until firmware clears it or a core reset
     - 8
     - 75 and 74

Pins, outline, bumps, clock tree and port budgets are those of A0, and the
layers below M1 of both levels are unchanged. Sign-off's frozen check compared
the A1 layouts built on the R12 databases with their start and found no cell
added, removed, resized or moved and no change below M1 at either level. The
chip therefore takes A1 without a change to its layers below M1.

The slice's change waits on the host vendor's approval, so A1 is built and
signed off in two forms, listed below. If the slice's change is refused, A1
ships with the top's change on the A0 slice and carries the flag with the A0
decoding. ID reads 0x444C_5800 in A0 and in both forms of A1, so the chip
must make the revision known to firmware by other means.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Form
     - Build
     - Sign-off configuration
     - Hand-off folder
   * - Both changes
     - ``make a1``
     - ``dlx_slice_a1`` and ``dlx_top_a1``
     - ``a1/``
   * - Top's change on the A0 slice
     - ``make a1-on-a0``
     - ``dlx_top_a1_on_a0``, with the A0 slice's run
     - ``a1_on_a0/dlx_top/``

Each form has its own frozen check against the A0 top, base-layer
comparison, equivalence, bench, planted faults and scan shift, and passes
its whole sign-off run and the release bars on the top of release 1.3 (run
R26), as it did on the tops of releases 1.1 and 1.2 (runs R22 and R24).

The flag's flop is linked into top chain 2, which then holds 1,894 flops and,
with an even count, no longer inverts (run R25; on the tops of releases 1.1
and 1.2 it was chains 5 and 3). The other chains keep their A0 length. The
timing of the changed paths at SS is given in the Walleyen-DLX
Specification, section 11.4. Sign-off times the whole A1 layouts (run R26).


9 Hand-off views
================

``make handoff`` writes the views of both levels and both revisions into
``build/handoff/``, A0 into a folder for each level (``dlx_top/`` and
``dlx_slice/``), A1 into the same folders under ``a1/``, and the A1 top on
the A0 slice into ``a1_on_a0/dlx_top/`` (``make a1-on-a0-handoff``, which
``make signoff`` runs). The files of a
level are listed below, with ``<level>`` standing for ``dlx_top`` or
``dlx_slice``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout of the level on all layers. The top's holds the slices'
       layout. The register-file macros stand as empty cells under their
       names (``fakeregfile_64x64``, ``fakeregfile_128x64``), because the kit
       gives them no layout, and the chip's memory layout takes their place
   * - ``<level>.lef``
     - Abstract with the outline, the pins with their layers and places, and
       blockages over the layers that the level uses
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing of the level at each corner, from the routed level and its
       parasitics with the functional constraints
   * - ``<level>.v``
     - Routed netlist with the scan chains, spares and clock tree. The top's
       netlist instantiates ``dlx_slice``, whose netlist is in the slice's
       folder
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - Parasitics. The kit has one set of extraction rules, so the three
       files hold the same extraction under each corner's name
   * - ``<level>.sdc`` (A0)
     - Functional constraints, as written from the routed database, with
       ``scan_en`` left free
   * - ``<level>.func.sdc``, ``<level>.shift.sdc`` (A1)
     - Constraints of the functional and the scan shift mode

The A1 top is built on the A1 slice's views, and the A1 top in
``a1_on_a0/`` on the A0 slice's.


10 Open items
=============

The items below were open when these notes were written. Each gives its
latest figure and the run that made it, and the README gives the state of the
project at each release.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Item
     - Figure
     - Run
   * - Slice change of A1
     - Waits on the host vendor's approval. Both forms of A1 are signed off
       (section 8)
     - R26
   * - Global-route overflow of the top
     - 2 tracks on 2 gcell edges after the first global route and 1 on 1
       after the route stage's setup repair, each over by one track with
       free tracks beside it, at the east-edge memory pins and before the
       reorder macros' west pins. Detailed routing left no violation
     - R25, R26
   * - Clock insertion of the top
     - 80 ps later at SS than in release 1.2, with the same clock tree
       script (section 3.2). The cause has not been traced
     - R26
   * - DRC of the top
     - Sign-off's deck runs on 150 of the die's 748 windows in each draw.
       The default draw passed in every top configuration (R26); no
       full-die run was made
     - R26
   * - Register-file macros
     - Their timing, power and drop rest on the kit's register-file models,
       with a typical timing view only, and are estimates
     - all runs

Both levels of both revisions, and the A1 top on the A0 slice, pass their
whole sign-off runs and the release bars (run R26, release 1.3; runs R24 and
R22, releases 1.2 and 1.1). Power and static drop are signed off at steady
full rate at both levels.
