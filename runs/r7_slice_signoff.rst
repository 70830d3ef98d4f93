R7 Slice sign-off run
=====================

The slice was rebuilt from the RTL at commit 0e13e37 with the flow of commit
69cc4a0, which names the scan-enable buffers apart from their nets, and the
sign-off command was run whole on it in both modes at every corner, with
``--record``. An excerpt of its report is in ``excerpts/r7_dlx_slice_signoff.txt``.

26 checks passed and one failed. The checks that could not run in R5 now pass:
rtl, structure, crossings, equiv, gatesim (both netlists, three random starts
and all ones), power and parasitics. The main figures are given below.

==========================  =========
Figure                      Value
==========================  =========
Setup slack, worst corner   +29.9 ps
Hold slack, worst corner    +8.9 ps
Power (workload)            37.3 mW
Synthesized cells           34,040
Core area                   9,417 um2
Wire length                 262,370 um
Router violations           0
==========================  =========

The power and IR figures are estimates, because the frame-buffer macros have
only a typical view and their power is the specification's 3 mW each. The one
failure is the static IR drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1296 % (at most 1), 7.91 mV at u_frame_buf.g_macro[0].u_ram.u_macro
            fail drop/VSS: 1.0931 % (at most 1), 7.65 mV at u_frame_buf.g_macro[0].u_ram.u_macro

The worst point is the west frame-buffer macro, which the slice feeds over its
nine M6 pin shapes. The grid near the macros needs more straps to come within
the slice's 1% share. The miss is listed in ``signoff/pending``.

The drc check ran the deck on 36 of the die's 125 windows, and 13,075 markers
lie in rules that stock blocks also break, which the check does not judge.
