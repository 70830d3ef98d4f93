R5 Slice through routing and its first whole sign-off run
=========================================================

The slice was taken from placement through scan stitching, the clock tree,
routing and the GDS merge at 80 bits, and the sign-off command was run on the
result in both modes at every corner. The figures by stage are given below
(setup at SS, hold at FF). The run used the scripts of commit 69cc4a0
before its renaming of the scan-enable buffers.

============  ========  ========  ====  ============================  ===  ==========
Stage         WNS (ps)  TNS (ps)  Hold  Overflow                      DRC  Area (um2)
============  ========  ========  ====  ============================  ===  ==========
placement     +7.4      0                                                  5,709
scan          -26.1     -212                                               5,712
clock tree    +4.1      0         +1.4                                     5,873
global route  -15.0     -218      -1.5  26 edges over derated, 0 raw       5,873
repair        +7.8      0         +2.0  10 edges over derated              5,945
routed        +21.5     0         +7.5                                0    5,945
============  ========  ========  ====  ============================  ===  ==========

Eight chains of 330 and 331 flops were stitched. Register clock insertion at
SS is 204 to 235 ps (mean 227 ps) below the slice's clock pin, against the
specification's limit of 180 ps. The root gate, the Berlekamp-Massey ring gate
and four buffer levels set that floor, so the limit stays open.

The sign-off run passed 19 checks, among them slack (36 of 36 items, worst
setup +29.9 ps and hold +8.9 ps), clocks, electrical, routing, drc, lvs,
placement, grid, macros, coverage and mutants::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ERROR rtl          yosys exited with 1: ... Cannot add cell `\scan_en_0_0'
                       because a signal with the same name was already created

Eight checks (rtl, structure, crossings, equiv, gatesim, power, ir,
parasitics) could not run, because the scan-enable tree's buffers had the same
names as their nets, which the sign-off netlist reader refuses. The buffers
are now named apart from their nets. The record check failed because
runs/signoff.csv had no row yet. Power, IR drop and the gate-level
simulations were therefore not measured in this run.
