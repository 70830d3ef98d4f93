R6 Top through routing
======================

The top was taken through the same stages with the slice's views from its
routed layout. The figures by stage are given below (setup at SS, hold at FF). The run used the scripts of commit 69cc4a0
before its renaming of the scan-enable buffers.

============  ========  ========  ====  =============================  ===  ==========
Stage         WNS (ps)  TNS (ps)  Hold  Overflow                       DRC  Area (um2)
============  ========  ========  ====  =============================  ===  ==========
placement     +19.1     0                                                   50,786
scan          -239.9    -1,561                                              50,744
clock tree    -98.1     -1,111    -0.4                                      51,568
global route  -60.9     -977      -0.8  998 edges over derated, 0 raw       51,568
repair        -67.1     -1,024    -0.0  2,539 edges over derated            51,940
routed        -22.5     -87       -0.4                                 0    51,940
============  ========  ========  ====  =============================  ===  ==========

The worst global-route congestion is 116% of derated capacity at (274, 105) um
in the east strip. Detailed routing reduced 7,640 violations to 0.

The setup misses at SS are the top's scan inputs into ``u_slice0`` (the band
farthest from the south edge, -22.5 ps at ``u_slice0/scan_in[7]``), the stall
refusal and discard counter in replay control (-14.8 and -9.7 ps), and the
link outputs ``lnk_nak_seq[0..2]``. Register insertion at SS spans 198 to
418 ps: the trunk to the slice pins is 108 to 121 ps against the
specification's 90 ps, so the top's registers are balanced to the slice leaves
at 341 to 418 ps, above its 150 to 270 ps window. The link flops' early branch
lands at about 200 ps, above the 184 ps limit. This is the second review's
sixth case, now seen in the layout, and it stays open.

Not yet done for the top: a whole sign-off run, flat timing across the
hierarchy, the skew script and the scan shift simulation.
