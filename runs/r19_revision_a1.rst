R19 Revision A1 on the released A0 databases
============================================

Run R19 built revision A1 on the released A0 databases, the slice of R17
(the layout of R12) and the top of R18, with the scripts of commit d8f5f64:
``make a1 a1-synth a1-designs a1-equiv a1-bench``, then the whole sign-off
run of each A1 configuration with ``--record``. The slice change is built,
so the top carries the A1 slice.

Changes
-------

Each ECO step found its spares and nets by query and reported the gates
that it used. The top's step also linked the flag's spare flop into the
chain whose neighbours share its clock leaf, which on the R18 top was chain
5 (1,893 to 1,894 flops).

==========  ===========  ================================================  =====
Level       Change       Spares                                            Gates
==========  ===========  ================================================  =====
dlx_slice   ten errors   group 18: AO22, two NOR2, INV                     4
dlx_top     poison flag  group 75: two INV, NAND2, two NOR2, AO22, flop;   8
                         group 33: AO22 (read term, 13.1 um away)
==========  ===========  ================================================  =====

Both steps rerouted only the touched nets (11 in the slice, 18 at the
top) and the router left no violation. The slack through every new gate, as
each step reported it with the router's extraction, is given below in ps.

==========  ===================================  ==============  ============
Level       Path                                 Setup at SS     Hold at FF
==========  ===================================  ==============  ============
dlx_slice   degree test into count_correct_en    +305.5          +76.0
dlx_top     flag logic (worst of its gates)      +214.7          +33.2
dlx_top     read term of STATUS bit 1            +127.9          +88.6
dlx_top     scan hops into and out of the flag   +511.6          +25.6
==========  ===================================  ==============  ============

Checks
------

The table below gives the checks of R19.

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
Equivalence with the patched RTL            both levels EQUIVALENT (slice 34 s, top 88 s)
A1 bench (twelve runs, patched bench)       12 of 12 pass, 7.1 s of runs
Scan shift of the A1 netlists               8 slice chains and 40 top chains pass
Base layers against the released A0         15 layers match at both levels
Spare coverage                              slice 4 of 190 spare cells used, top 8 of 760
Sign-off, ``dlx_slice_a1``                  SIGNOFF PASS, 28 checks
Sign-off, ``dlx_top_a1``                    SIGNOFF PASS, 29 checks
==========================================  ====================================================

In both sign-off runs the frozen check compared the A1 layout with its A0
start: ports, placement, base layers, pins, pin order, outline and clock
tree showed no change, at the top also M8, V8 and M9, and the goals found no
cell added, removed, resized or moved. The A1 top reads the same slack as
its A0 start (setup +18.9 ps, hold +5.6 ps), the same drop (1.75% and
1.21%) and 243.4 mW; the slice A1 reads +25.1 and +9.0 ps and 36.3 mW, and
coverage of the patched RTL at the top is 99.4% of lines and 99.1% of
branches. Its items are in ``excerpts/a1_dlx_slice_frozen.txt`` and
``excerpts/a1_dlx_top_frozen.txt``, and the whole runs in
``excerpts/r19_dlx_slice_a1_signoff.txt`` and
``excerpts/r19_dlx_top_a1_signoff.txt``. The spare-coverage reports of both
revisions are in ``spares/``.

Not run
-------

The variant with the top's change alone (``A1_SLICE=a0``) was built and
proved equivalent in earlier trials on the R12 databases, and its bench
passes, but it was not signed off on the released databases. The slice
change waits on the host vendor's approval.
