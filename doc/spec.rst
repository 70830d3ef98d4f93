==========================
Walleyen-DLX Specification
==========================

Walleyen-DLX is the downstream link decoder and memory ECC transcoder of a
buffered-DIMM chip. It takes 1,024-bit frames from the PCS as four 256-bit
beats, corrects each frame with a shortened binary BCH code, restores frame
order, and sends each 64-byte write line to the memory side as eight RS(10,8)
chipkill codewords. The command slots of the same frames follow in order on a
separate stream. A frame that cannot be corrected is requested again from the
far transmitter, and a frame that still fails after three replays is passed on
with its line poisoned. The block is built in ASAP7 for 1.475 GHz at the slow
corner (SS, 0.63 V, 100 C) and holds about 270,000 cells and 16 SRAM macros.

The ports, registers and the outcome of every collision at the ports are
specified in the Walleyen-DLX Interface. This document gives the design behind
them.


1 Design
========

The design has two levels. ``dlx_slice`` is a hardened partition that is
placed four times (``u_slice0`` to ``u_slice3``). ``dlx_top`` holds the four
slices and the units that serve all of them. Data flows from west to east. The
dispatcher receives PCS beats on the west edge and feeds whole frames to the
slices, the slices decode and correct them, and the reorder buffer, replay
control and drain in the east strip restore order and send lines and commands
to the memory side on the east edge.

The units are listed below in data-flow order. The cell counts are first
estimates and are replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 16 7 57 10

   * - Unit
     - Level
     - Function
     - Cells
   * - ``dlx_dispatch``
     - top
     - Captures beats, reads the sequence check, stages each frame and feeds
       it to a free slice W bits per cycle
     - 9,000
   * - ``dlx_frame_buf``
     - slice
     - Two 64x64 macros with rows interleaved, holding the frames in flight
     - 2,000
   * - ``dlx_syndrome``
     - slice
     - Syndromes S1, S3, ..., S19 over W bits per cycle
     - 5,000
   * - ``dlx_bm``
     - slice
     - Inversionless Berlekamp-Massey, two frame contexts interleaved
     - 7,000
   * - ``dlx_chien``
     - slice
     - Evaluates the locator at W positions per cycle, corrects the words and
       counts roots
     - 38,000
   * - ``dlx_slice_ctrl``
     - slice
     - Frame slots, sequencing, output status and clock-gate enables
     - 3,000
   * - ``dlx_reorder``
     - top
     - Slot claim by decoded number, write-back into 512-bit rows, in-order
       release
     - 12,000
   * - ``dlx_replay``
     - top
     - Attempt counts, NAK queue, head stall timer, acknowledge, link restart
     - 1,500
   * - ``dlx_drain``
     - top
     - Eight RS(10,8) encoders, poison, line and command streams
     - 8,000
   * - ``dlx_regs``
     - top
     - Register port, handshake crossing, configuration and counters
     - 3,500

The planned sizes are 58,000 cells per slice and 35,000 at the top. They
include the wrappers, clock gates and reset registers that the unit estimates
leave out.

Every parameter is defined in ``dlx_pkg`` and is never overridden at an
instance, because the hardened slice and the simulation of the top are built
from the same RTL. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``dlx_ram_64x64``, ``dlx_ram_128x64``,
``dlx_clock_gate``, ``dlx_sync`` and ``dlx_reset_sync``. No flop has an
asynchronous reset.


2 Frame and codes
=================

2.1 Frame format
----------------

A frame is 1,024 bits, numbered 0 to 1023 in the order they are sent, and
arrives as four PCS beats (Walleyen-DLX Interface, section 2). The fields are
placed as shown below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Frame bits
     - Field
     - Layout
   * - 0 to 7
     - Sequence number
     - Bit 0 is the least significant bit of the number (modulo 256)
   * - 8 to 12
     - Sequence check
     - SEC-DED over bits 0 to 7 (section 2.3)
   * - 13 to 15
     - Slot valid
     - Bit 13+k belongs to command slot k (k = 0, 1, 2)
   * - 16
     - Line valid
     - 1 when the frame carries a write line
   * - 17
     - Reserved
     - Sent as 0 and ignored on receive
   * - 18 to 401
     - Command slots
     - Slot k is bits 18+128k to 145+128k, and command bit m is frame bit
       18+128k+m
   * - 402 to 913
     - Write line
     - Line bit m is frame bit 402+m. Byte j is line bits 8j to 8j+7, with
       bit 8j as its least significant bit
   * - 914 to 1023
     - BCH parity
     - 110 bits (section 2.2)

2.2 BCH code
------------

The frame is a systematic codeword of the binary BCH code of length 2047 over
GF(2^11), shortened to n = 1024 and k = 914, which corrects t = 10 bit errors.
The field is built on the primitive polynomial ``p(x) = x^11 + x^2 + 1`` with
``alpha = x``, and bit k of a field element is the coefficient of alpha^k. The
generator g(x) is the least common multiple of the minimal polynomials of
alpha, alpha^3, ..., alpha^19. Each of these has degree 11 and all ten are
distinct, so g(x) has degree 110.

Frame bit i is the coefficient of x^(1023-i), so bit 0 is the highest-degree
coefficient. With ``m(x) = sum of bit_i x^(913-i)`` over the 914 information
bits, the codeword is ``c(x) = m(x) x^110 + (m(x) x^110 mod g(x))``, and parity
bit 914+r is the coefficient of x^(109-r).

A slice decodes W bits per cycle, so a frame takes WORDS = ceil(1024/W) words.
Where W does not divide 1024, the dispatcher appends PAD = WORDS*W - 1024 zero
bits after bit 1023. The extended word ``c(x) x^PAD`` is still a multiple of
g(x), and its length N' = WORDS*W is at most 1,056, well inside 2047. The slice
therefore decodes it as a codeword of the same code shortened to N'. Extended
bit i has degree N'-1-i, and word w holds extended bits wW to wW+W-1, with
word bit j being extended bit wW+j.

The syndromes are ``S_i = c'(alpha^i)`` for i = 1 to 20. Only the odd ones are
computed over the words, and the even ones follow as ``S_2i = S_i^2``. The
error locator is ``Lambda(x) = product of (1 - X_l x)`` with ``X_l =
alpha^d_l``, where d_l is the degree of error l, and the Chien search tests
``Lambda(alpha^-d) = 0`` at every degree d. A frame passes or fails by the
rules below.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Condition
     - Result
     - Corrected bits
   * - All syndromes are zero
     - pass
     - 0
   * - Locator degree L is at most 10 and exactly L roots lie at frame
       positions (extended bits 0 to 1023)
     - pass
     - L
   * - L is greater than 10
     - fail
     - none
   * - The number of roots at frame positions differs from L
     - fail
     - none

Roots at pad positions are not counted, so a frame whose locator places an
error in the pad fails. When CORRECT_EN is 0, any nonzero syndrome fails the
frame and no bit is changed.

2.3 Sequence check
------------------

The sequence number is protected separately by a SEC-DED code, a Hamming(12,8) code
with an overall parity bit. The dispatcher reads it from the raw beat 0,
before BCH decoding, to name a failed frame for a NAK. Frame bits 0 to 7 are
the data bits d0 to d7, bits 8 to 11 are the check bits c0 to c3, and bit 12
is the overall parity p. They take the codeword positions given below.

========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Position   1    2    3    4    5    6    7    8    9    10   11   12
Bit        c0   c1   d0   c2   d1   d2   d3   c3   d4   d5   d6   d7
========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Check bit ck is the XOR of the data bits whose position has bit k set, and p
is the XOR of all twelve bits. The receiver forms s, the XOR of the positions
of every set bit among positions 1 to 12, and the parity of all 13 bits. It
then decides as follows.

==========  ==============  ==================================================
s           Overall parity  Result
==========  ==============  ==================================================
0           0               No error, the check passes
1 to 12     1               Single error, position s is flipped, the check
                            passes
0           1               p itself is flipped, the check passes
13 to 15    1               The check fails
not 0       0               Double error, the check fails
==========  ==============  ==================================================

The frame's tag is ``{check_ok, seq[7:0]}``, nine bits. When the check fails,
``seq`` holds the raw bits 0 to 7. The tag never decides where a frame is
stored. That is set by the BCH-corrected number (section 5.2), because two or
three bit errors in the header would otherwise drop or misplace a frame that
BCH corrects.

2.4 Drain code and poison
-------------------------

Each line is sent as eight RS(10,8) codewords over GF(2^8). The field is built
on ``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) with ``beta = x``, and bit k of a
symbol is the coefficient of beta^k. The generator is ``gr(x) = (x + 1)(x +
beta) = x^2 + (1 + beta) x + beta``. Codeword k (k = 0 to 7) takes the data
symbols ``D_i`` = line byte 8k+i for i = 0 to 7, and its polynomial is::

    D_0 x^9 + D_1 x^8 + ... + D_7 x^2 + P_1 x + P_0
    P_1 x + P_0 = (D_0 x^9 + ... + D_7 x^2) mod gr(x)

Symbols 0 to 7 of a codeword are D_0 to D_7, symbol 8 is P_1 and symbol 9 is
P_0. Bits 8s+7 to 8s of the 80-bit codeword hold symbol s. A line is 640 bits
and is sent as four 160-bit beats of two codewords each.

A poisoned line has every data symbol set to zero, and the poison symbol 0xA5
is added (XOR) to both P_1 and P_0 of each codeword. Each poisoned codeword is
therefore eight zero symbols followed by 0xA5 and 0xA5.

A memory-side decoder forms ``S0 = r(1)`` and ``S1 = r(beta)`` from the
received codeword r. Because x + 1 divides every codeword, a poisoned codeword
gives S0 = 0xA5 + 0xA5 = 0 and S1 = 0xA5 (beta + 1) = 0xF2. A single-symbol
error of value e gives S0 = e, which is never zero. No single-symbol error
matches the poison, so a decoder that corrects one symbol always reports a
poisoned codeword as uncorrectable and never changes it. This holds for the
poison alone. A poisoned codeword that takes one more symbol error in memory
can decode as a different single error, which no code of distance 3 can
prevent.

2.5 Commands and the poison marker
----------------------------------

A command is the 128 bits of one slot and is sent unchanged. Its opcode is
command bits 7 to 0. Opcode 0xFF is reserved for the poison marker, which the
block sends in place of the command slots of a poisoned frame. The marker has
bits 7 to 0 equal to 0xFF, bits 15 to 8 equal to the poisoned sequence number,
and every other bit 0. The block does not filter commands, so a valid slot of a
good frame that carries opcode 0xFF is passed unchanged. The transmitter must
not use that opcode.


3 Width, rate and latency
=========================

3.1 Decode width
----------------

The decode width W is ``dlx_pkg::DECODE_WIDTH``. It is planned at 64 and may
be any multiple of 16 from 32 to 80. The first synthesis sets it to the legal
value that comes nearest 58,000 cells per slice. The sizes that follow from W
are given below. A slice takes a frame every WORDS cycles, and the block takes
one every WORDS/4 cycles but never faster than the PCS delivers them (one
every 4 cycles).

===  =====  ===  =====  ======================  ======================  =============
W    WORDS  PAD  N'     Slice cycles per frame  Block cycles per frame  Latency limit
===  =====  ===  =====  ======================  ======================  =============
32   32     0    1024   32                      8                       60
48   22     32   1056   22                      5.5                     50
64   16     0    1024   16                      4                       44
80   13     16   1040   13                      4                       41
===  =====  ===  =====  ======================  ======================  =============

At W = 64 and above the block keeps up with the PCS and drops no frame at full
rate. At W = 32 it takes one frame every eight cycles, with about a third less
slice area.

3.2 Slice latency
-----------------

Slice latency is counted from the cycle in which a frame's last word enters the
slice to the cycle in which its last corrected word leaves. The limit is
WORDS + 28 cycles, which gives the 44 cycles at W = 64 and 60 at W = 32 that
the reorder depth rests on. It must hold for every frame, at a new frame every
WORDS cycles, in both Berlekamp-Massey contexts. The budget is made up as
follows.

=================================================  ========  ========
Step                                               W = 64    W = 32
=================================================  ========  ========
Finish the syndromes                               2         2
Berlekamp-Massey, 10 iterations of 2 cycles        20        20
Hand-over to the Chien search                      1         1
Chien pass, one word per cycle                     16        32
Pipeline after the pass (at most)                  4         4
Total                                              43        59
Limit                                              44        60
=================================================  ========  ========

One cycle of margin is left at every width.

An iteration takes two cycles because it does not fit in one stage. About 510
ps of logic fits between flops (section 8.1), which is about eleven RVT XOR2
levels. A GF(2^11) multiplier is an AND plane followed by about six XOR
levels, the discrepancy adds a sum of up to eleven products (four more
levels), and the update needs another multiply and an add. Each iteration is
therefore split into a discrepancy step and an update step of one cycle each.

Two contexts are needed because a slice receives a frame every 16 cycles at
W = 64 while Berlekamp-Massey takes 20, so two frames overlap in it. The
discrepancy and update logic is shared, and in each cycle one context takes
its discrepancy step while the other takes its update step. Frames 16 cycles
apart become ready in the same phase, since 16 is even. If a context could
only begin with a discrepancy step, the second frame would wait one cycle, and
because the Chien search is busy in every cycle at W = 64 the slip would never
clear, giving 45 cycles. The first discrepancy of the binary algorithm equals
S1, which the syndrome stage delivers, so a context may begin with an update
step and start in either phase. Two contexts are enough at every width,
because 20 cycles is less than two frame intervals even at W = 80.

3.3 Memory bandwidth
--------------------

The two memories need the bandwidth below at full rate.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 22 18

   * - Memory
     - Macros
     - Organization
     - Needed per cycle
     - Available per cycle
   * - Frame buffer, in each slice
     - 2 x ``dlx_ram_64x64``
     - 128 rows of 64 bits, rows alternating between the macros
     - W bits written and W bits read
     - 128 bits written and 128 read
   * - Reorder buffer, at the top
     - 8 x ``dlx_ram_128x64``
     - 128 rows of 512 bits, slot s in rows 2s and 2s+1
     - Half a row written and half a row read
     - One row written and one read

In the frame buffer a word at W = 64 fills one row, so a frame takes 16 rows
and the buffer holds eight frames. A frame stays from its first input word to
its last output word, at most 16 + 44 = 60 cycles, so no more than four frames
are held at once. At the other widths a word takes the low W bits of a row (of
one row in each macro at W = 80), and the buffer still holds the frames that
can be in flight. At W = 64 each macro is written every other cycle and read
every other cycle. At W = 80 both macros are written in every input cycle and
read in every cycle of the pass. A frame's rows are read only after its syndromes are
complete, so a read never meets a write to the same row. The macro would
return the old data in that case.

At full rate the reorder buffer takes one frame (two rows) every four cycles
and releases one, half of what its ports give. When all four slices deliver
in the same cycle they bring 4W bits (256 at W = 64). The write-back collects
each slice's words into rows and queues rows that complete in the same cycle
for the single write port. On the output side, the line stream carries 640
bits per frame in four 160-bit beats and is busy every cycle at full rate. The
command stream carries at most three commands per frame and is busy at most
three cycles in four.


4 Units and pipelines
=====================

The stage tables in this section are the budget that the RTL is written to.
They are confirmed against the RTL at its release and then list its real
stage boundaries.

4.1 Dispatcher
--------------

``dlx_dispatch`` captures every PCS input in a pin flop. A frame starts at a
beat with ``pcs_sof`` set, and its four beats may be separated by idle cycles.
While ``lnk_up`` is 0 every beat is dropped and each ``pcs_sof`` beat is
counted in CNT_DOWN. The sequence check of beat 0 gives the frame's tag. The
frame is assigned at beat 0 to one of the free slices, and that slice's
``in_wake`` is raised. A slice is free when its staging register
will not overwrite a word of the previous frame before that word has been
fed.
A frame that finds no free slice is dropped and counted in CNT_DROP.

Each slice has a 1,024-bit staging register in the dispatcher. A frame
is fed to its slice only once all four beats are staged, one word per cycle,
with the pad zeros appended, ``in_first`` on word 0 and the tag on
``in_tag``. A ``pcs_sof`` that arrives before the current frame is complete
abandons that frame, which is counted in CNT_DROP, so a slice only ever
receives whole frames. Beats without ``pcs_sof`` outside a frame are ignored.
At W = 64 and above, one staging register per slice is enough for back-to-back
frames at full rate, because the beats of the next frame arrive no faster than
the words they replace are fed. This holds with no cycle to spare at W = 64,
so the first word must be fed in the cycle after beat 3 is staged. The four staging registers (about 4,100 flops) are most of
the unit.

The dispatcher stages are given below (budget, confirmed from the RTL at its
release).

========  ===================================================  ==========
Stage     Work                                                 Cycles
========  ===================================================  ==========
Pin       ``pcs_valid``, ``pcs_sof``, ``pcs_data`` captured    1
Check     SEC-DED of beat 0, slice choice, ``in_wake`` raised  1
Stage     Beat written into the slice's staging register       1 per beat
Feed      One word into the ``in_*`` output registers          1 per word
========  ===================================================  ==========

Because the first word is fed only after beat 3 is staged, ``in_wake`` always
rises at least two cycles before ``in_first``.

4.2 Slice
---------

A slice writes each incoming word into ``dlx_frame_buf`` and into
``dlx_syndrome`` in the same cycle. The syndrome unit updates the ten odd
syndromes by Horner's rule, multiplying each by a constant and adding the
word's contribution through an XOR tree of about W+11 inputs per syndrome bit.
Two cycles after the last word it hands S1 to S20 to a free context of
``dlx_bm``. The Berlekamp-Massey unit runs the ten iterations of the binary,
inversionless algorithm as described in section 3.2 and delivers the locator
(eleven coefficients of 11 bits) and its degree L.

At the hand-over ``dlx_chien`` loads the locator into its coefficient
registers. Each of the ten coefficients feeds W constant multipliers, so the
registers are replicated, about one copy for every 16 positions (four copies
at W = 64), and synthesis is told to keep the copies apart. In each cycle of
the pass the unit evaluates the locator at the W degrees of one word, reads
that word from the frame buffer, and flips the bits at the roots. Roots are
counted in a separate stage after the evaluation, and the fail decision of
section 2.2 is made with the last word. ``dlx_slice_ctrl`` tracks the frame
slots, assigns the contexts, drives ``out_*`` and the clock-gate enables, and
samples ``cfg_correct_en`` with each frame's first word so that a frame is
decoded with one setting throughout.

The slice timeline at W = 64 is given below, counted from the cycle of the
last input word (budget, confirmed from the RTL at its release).

===========  ==================  ===================================================
Cycles       Unit                Work
===========  ==================  ===================================================
1 to 2       ``dlx_syndrome``    Last word added, even syndromes squared, S1 ready
3 to 22      ``dlx_bm``          Ten iterations, discrepancy and update alternating
23           ``dlx_chien``       Locator copies loaded, frame buffer read starts
24 to 39     ``dlx_chien``       Evaluation of words 0 to 15
40 to 43     ``dlx_chien``       Root flags, correction, root count, ``out_*``
                                 registers
===========  ==================  ===================================================

Frames leave a slice in the order they entered it. The words of one frame
leave in WORDS consecutive cycles. A failed frame still sends all its words,
and their content is not specified.

4.3 Reorder buffer
------------------

``dlx_reorder`` keeps the slot table of section 5.1 and the eight reorder
macros. Slot s uses row 2s for frame bits 0 to 511 and row 2s+1 for bits 512
to 1023, with macro m holding row bits 64m to 64m+63. A slice's first word
carries the decoded number, and the claim of section 5.2 is decided from it.
The words of a claimed frame are gathered into rows and written. A frame that
did not claim writes nothing. At the last word the claim resolves. On release
the unit reads the two rows of ``head`` and passes them to the drain.

The reorder stages are given below (budget, confirmed from the RTL at its
release).

=========  =====================================================  ======
Stage      Work                                                   Cycles
=========  =====================================================  ======
Capture    Slice words registered at the east edge of the slices  1
Claim      Window test and slot lookup for first words, in        1
           slice order
Write      Words gathered into row buffers, full rows written     1 to 2
Resolve    Last words update the slot table                       1
Release    Two rows read for the drain                            2
=========  =====================================================  ======

4.4 Replay control
------------------

``dlx_replay`` holds the attempt counts, the NAK pending bits, the head stall
timer, ``lnk_ack_seq`` and the link restart sequence of section 5. Its stages
are listed below (budget, confirmed from the RTL at its release).

=========  =========================================================  ======
Stage      Work                                                       Cycles
=========  =========================================================  ======
Event      Resolve and timer events set attempt counts and NAK bits   1
Select     Pending number nearest ``head`` chosen                     1
Output     ``lnk_nak_valid``, ``lnk_nak_seq``, ``lnk_ack_seq``,        1
           ``lnk_up`` registered
=========  =========================================================  ======

4.5 Drain
---------

``dlx_drain`` takes a released frame's two rows and extracts the line, the
slot and line valid bits and the three command slots. Eight RS(10,8) encoders,
each a linear map from 64 data bits to 16 check bits, encode the line, and
poison is applied as in section 2.4. Lines and commands then go to their
streams. Each ready input also enables its stream's output register in the
same cycle, because a stream that runs every cycle cannot wait a cycle for a
registered ready. That path has about 300 ps for a fanout of about 160. A skid
register behind the output stage holds the next beat, so that ready reaches
no further back.

The drain stages are given below (budget, confirmed from the RTL at its
release).

==========  ==========================================================  ======
Stage       Work                                                        Cycles
==========  ==========================================================  ======
Read        Rows of the released slot from the reorder macros           2
Encode      Field extraction, RS check symbols, poison                  1
Skid        Beat held when the output register is not free              0 or 1
Output      Output register loaded while ready is 1 or valid is 0       1
==========  ==========================================================  ======

4.6 Register block
------------------

``dlx_regs`` has a ``reg_clk`` side and a ``core_clk`` side. The ``reg_clk``
side registers the port, holds the address and data stable, and passes the
request as a level through a ``dlx_sync``. The core side performs the access,
holds the read data stable, and returns the acknowledge as a level through a
second ``dlx_sync``. A third ``dlx_sync`` passes a level that is 1 while the
core is in reset. Address, write data and read data cross under the
qualification of these levels and need no synchronizer. The
configuration registers and the twelve 32-bit saturating counters live on the
core side. The stages are given below (budget, confirmed from the RTL at its
release).

=============  ==================================================  ==============
Stage          Work                                                Cycles
=============  ==================================================  ==============
Port           ``reg_*`` inputs registered                         1 ``reg_clk``
Request sync   Request level into ``core_clk``                      2 ``core_clk``
Access         Decode, read or write                               1 ``core_clk``
Ack sync       Acknowledge level into ``reg_clk``                   2 ``reg_clk``
Output         ``reg_ack`` and ``reg_rdata`` registered             1 ``reg_clk``
=============  ==================================================  ==============


5 Link protocol
===============

5.1 Window and slots
--------------------

The receiver keeps a window of 64 sequence numbers starting at ``head``, the
next number to be released. A number n is in the window when ``(n - head) mod
256`` is less than 64, and its slot is ``n[5:0]``. Each slot has a state, an
attempt count and two flags, as listed below. After a core reset ``head`` is 0
and every slot is FREE with its count and flags cleared.

==================  =========================================================
Slot field          Meaning
==================  =========================================================
State FREE          No frame holds the slot
State CLAIMED       A frame is being written into the slot
State PRESENT       A corrected frame is stored and waits for release
State POISONED      The number failed four times and waits for release
Attempt count       Failures counted so far, 0 to 3
``turned_away``     A frame was refused because this slot was claimed
``nak_pending``     A NAK of this number waits to be sent
==================  =========================================================

The dispatcher never drops a frame for its header. The transmitter keeps at
most 64 frames unacknowledged and replays a frame on a NAK or on a
time-out.

5.2 Claim at write-back
-----------------------

A frame claims its slot at its first output word, by the decoded number n in
bits 0 to 7 of the corrected word 0. If n is in the window and slot n is FREE,
the slot becomes CLAIMED by that frame, and the frame's words are written into
the slot's rows. Otherwise the frame writes nothing and is counted in
CNT_DISCARD, and if slot n was CLAIMED by another frame, its ``turned_away``
flag is set. Only a FREE slot can be claimed, so a slot that is PRESENT or
POISONED keeps its content until it is released.

5.3 Resolve and NAK
-------------------

A claim resolves at the last word of the claiming frame. A corrected frame
makes its slot PRESENT and clears ``turned_away``. A failed frame frees the
slot it claimed. If
``turned_away`` was set, n is queued for a NAK, its attempt count is left as it
is and the flag is cleared, because the frame that was turned away may well
have been good.

A failed frame whose tag check passed is then charged to its tagged number t,
whether or not it claimed a slot. If t is in the window and slot t is FREE,
after the frame's claim has been released in the same cycle, a failure is
counted. An attempt count of 0 to 2 is incremented and t is queued for a NAK.
A count of 3 means this is the fourth failure, and the slot becomes POISONED.
If t is outside the window or slot t is not FREE, the failure is only counted
in CNT_FAILED. A failed frame whose tag check failed is counted in CNT_UNIDENT
and charged to no number.

5.4 Head stall timer
--------------------

The head stall timer recovers a ``head`` whose every copy fails unidentified.
It runs only while slot ``head`` is neither PRESENT nor POISONED and some later
number in the window is PRESENT or POISONED, which proves that ``head`` was
sent. It restarts whenever it is not running and whenever a NAK of ``head`` is
sent. It expires between STALL_TIMEOUT and STALL_TIMEOUT + 4 cycles after it
last started. On expiry, if slot ``head`` is FREE, ``head`` is refused as if a
frame tagged ``head`` had failed (section 5.3). If the slot is CLAIMED, a frame
is still arriving, nothing is charged and the timer restarts. An idle link
therefore never causes a refusal. STALL_TIMEOUT must be longer than the link
round trip.

5.5 Poison
----------

A POISONED slot is released like a PRESENT one, but the header fields of the
failed frame cannot be trusted. A poisoned slot therefore always sends a line,
with zero data and the poison mark of section 2.4 in every codeword, and one
poison marker command (section 2.5) in place of its command slots. The
streams stay paired, because each poisoned number yields exactly one line and
one command.

5.6 Release and acknowledge
---------------------------

When slot ``head`` is PRESENT or POISONED and the drain can take a whole
frame's output, the slot is released. Its two rows are read, and the drain
sends the line (if line valid is set, or always when poisoned) and then the
valid command slots in slot order (or the marker when poisoned). The slot
becomes FREE, its attempt count and flags are cleared, ``head`` advances, and
``lnk_ack_seq`` shows the number just released. ``lnk_ack_seq`` therefore
follows ``head - 1`` modulo 256 and is 255 after a core reset, which the
transmitter reads as nothing acknowledged. The drain can take one release every
four cycles, which is enough for full rate.

5.7 NAK queue
-------------

Each slot has one ``nak_pending`` bit, so the queue can never overflow and a
second NAK of a number that is already pending is merged with the first. In
each cycle the pending number nearest ``head`` in window order is sent on
``lnk_nak_valid`` and ``lnk_nak_seq`` and its bit is cleared. A release clears
the bit of its slot, so a NAK whose number leaves the window before it is sent
is dropped.

5.8 Events in one cycle
-----------------------

All events of a cycle see the window as it stands at the start of the cycle,
and their results take effect together at its end. Within the cycle they are
applied in the following order:

1. First words and last words of the slices, in slice order 0 to 3. Each
   slice sees the slot table as left by the lower-numbered slices. Two slices
   that claim the same number in one cycle therefore give the claim to the
   lower-numbered one, and the other is turned away.
2. The head stall timer. An expiry acts on the slot as the slices left it. It
   is ignored, and the timer restarts, if a slice changed the state or the
   attempt count of ``head`` in the same cycle.
3. Release and NAK selection, which use the state at the start of the cycle.
   They cannot meet the slice events on one slot, because a release needs
   PRESENT or POISONED while a claim, a resolve and a charged failure need
   FREE or CLAIMED.

A release and a claim can never meet on one slot. The claim needs a FREE slot
inside the window, and the number ``head + 64``, which reuses the slot that is
released, enters the window only in the next cycle. A replay that arrives while
its number is being released finds the slot PRESENT, or the number outside the
window, and is discarded.

5.9 Link restart
----------------

A core reset is a link restart, because the far transmitter is not reset with
the core. ``lnk_up`` is 0 during the core reset and stays 0 after it until
firmware sets CTRL.LINK_EN, and it rises QUIET cycles after that write takes
effect. Firmware writes QUIET first and sets LINK_EN after it, so a quiet time longer than the link round trip protects the restart even
though the core reset returned QUIET to its reset value. LINK_EN can only be
set by a write, and only a core reset clears it. Beats that arrive while
``lnk_up`` is 0 are dropped, which removes every frame still in flight from
before the reset. The transmitter restarts at sequence number 0 when it sees
``lnk_up`` rise.

Frames that were not released before the reset are lost and are counted by
the far end. Lines and commands of released frames that the memory side had
not yet accepted are also lost, since the streams stop at the reset.


6 Protocol models
=================

Replay and reorder are the main protocol of the block, so their rules are
checked with two Murphi models before the reorder, replay and dispatcher RTL
is written. ``make model`` runs both outside CI. Each counterexample becomes a
testbench case.

6.1 What the models check
-------------------------

The message model holds the transmitter (its window of unacknowledged frames,
replay on a NAK or on a time-out, and the restart at 0 when ``lnk_up``
rises), a link that drops, corrupts and delays frames, and the receiver's slot
table with NAK, acknowledge and core reset. A corrupted frame arrives failed
with a good tag, failed with a failed tag, or with a miscorrected number. A
message that the receiving state does not expect is an error.

The write-back model follows the pipeline cycle by cycle. It holds the slot
table, claims at first words and resolves at last words from two slices, the
release, the NAK queue and the stall timer, ordered as in section 5.8, with
only the stalls and bypasses that this specification states.

Both check the following properties:

* Ownership. A slot is claimed by at most one frame, and only that frame
  writes it.
* Data. A released slot delivers the frame that carries its number, or poison.
* Order. Numbers are released in sequence, each once per pass of the window.
* Deadlock. From every reachable state, ``head`` is eventually released or
  poisoned, given a link that does not drop every frame forever.

6.2 What the models leave out
-----------------------------

Both run at the smallest size at which requests collide, with a reduced
window, sequence number range and frame length. The BCH arithmetic is left
out, and a frame's outcome is chosen freely. Timer and quiet-time values are
left out, and an expiry may happen at any time at which the timer runs. The
decode width, the register port, the counters and the stream beats are left
out, and the drain only takes or refuses a release.

6.3 Results
-----------

.. Model results are entered here when both models have run: sizes used,
   states explored, run time, each counterexample with its testbench case,
   and every rule that writing the models settled.

The sizes, state counts, run times and counterexamples of both models, and the
rules that writing them settled, are recorded in this section.


7 Clocks, resets and power
==========================

7.1 Clocks and modes
--------------------

The block has two clocks and two modes. The names below are used unchanged in
the constraints and the sign-off configurations.

=============  =================  ==========  ==========  ==============================
Clock          Port               ``func``    ``shift``   Domain
=============  =================  ==========  ==========  ==============================
``core_clk``   ``core_clk``       677.9 ps    5 ns        Datapath, slices, registers
``reg_clk``    ``reg_clk``        10 ns       5 ns        Register port handshake only
=============  =================  ==========  ==========  ==============================

``reg_clk`` is asynchronous to ``core_clk``. Uncertainty is 20 ps for setup
and 8 ps for hold in both modes, and on-chip variation is 5% early and 5% late
on cells and nets. The two clocks meet only in ``dlx_regs`` through the
synchronizers of section 4.6.

7.2 Resets
----------

Each domain has an asynchronous, active-low reset pin (``core_rst_n``
and ``reg_rst_n``). ``dlx_reset_sync`` synchronizes both edges of each reset to
its clock through two flops, so the clock must run during reset. All
logic resets synchronously from the synchronized reset. The top registers the
synchronized core reset again to drive its fanout, and each slice registers its
``core_rst_n`` input once more.

A reset reaches every flop after the two synchronizer stages, the top's reset
register, the slice's reset register, the clock gate's enable and one gated
edge, which is six cycles. The minimum reset lengths and the output timing
given in the Walleyen-DLX Interface, section 9, leave margin over that, and
both clocks must run throughout.

7.3 Reset of one domain
-----------------------

A core reset alone clears all core state. ``head`` returns to 0, every slot is
FREE, the NAK queue is empty, the counters are 0, the configuration returns to
its reset values and LINK_EN is cleared. ``lnk_up`` is 0, ``lnk_ack_seq`` is
255, ``lnk_nak_valid`` and both stream valids are 0, and PCS beats are
dropped. The slices are reset with the top. A register access that meets the
core reset is not acknowledged until the core is out of reset, and then
completes normally against the reset state. The ``reg_clk`` side keeps
running.

A register reset alone clears the handshake state of the ``reg_clk`` side and
drives ``reg_ack`` and ``reg_rdata`` to 0. The core keeps running, and the
configuration and counters keep their values. An access cut short by the reset
may or may not take effect. A write that has already passed to the core
completes, but its acknowledge is lost. The first access after the register reset waits until
the core side has finished any handshake that was cut short, and then completes
normally.

While either domain is in reset, no port behind it accepts a transfer. The
port-by-port behaviour is given in the Walleyen-DLX Interface, section 9.

7.4 Clock gating
----------------

Every clock gate is a ``dlx_clock_gate``, with ``scan_en`` as its test enable,
and no gate is inferred. Every gate's enable includes its domain's registered
reset, so gated logic receives clock edges throughout reset and is cleared
like the rest. Without that, a slice root gate closed during reset would leave
the slice state unknown, and a phantom output word could resolve a slot.

Each slice has a gate at the root of its clock tree with the enable
``in_wake | busy | reset``. The dispatcher raises ``in_wake`` at least two
cycles before a frame's first word and holds it while the slice has a frame
assigned, and the slice stays busy until its last output word. The ``in_wake``
and reset pin flops and the enable flop of the root gate are on the ungated
clock. Unit gates follow inside both levels. The planned gates are listed
below.

=========================  =======  ============================================
Gate                       Level    Enable, besides the reset
=========================  =======  ============================================
Slice root                 slice    ``in_wake`` or a frame in the slice
Syndrome                   slice    A word entering or syndromes finishing
Berlekamp-Massey context   slice    The context holds a frame
Chien search               slice    Hand-over or pass in progress
Frame buffer macros        slice    Read or write in the next cycle
Dispatcher staging s       top      A beat is written into staging register s
Reorder macros             top      Row write or release read in the next cycle
Drain                      top      A released frame in the drain
=========================  =======  ============================================

7.5 Idle power
--------------

Standard-cell power with the clocks running and no frames must be at most 15%
of the power at full rate. The slices hold about 232,000 of the 267,000
planned cells (87%), and at full rate nearly all switching is in the slices,
the dispatcher staging and the drain. When the link is idle every slice root
gate is closed, and the slices are left with leakage and the few ungated
flops. At the top the staging, reorder macros and drain are gated, and only
the clock trunk, the port branch, the PCS pin flops, the replay logic and the
register block stay clocked. The idle figure is measured on the workload
testbench with the frames stopped.


8 Timing budgets
================

8.1 Period budget
-----------------

The period at 1.475 GHz is 677.9 ps at the slow corner. The table below shows
what is left for logic between two scan flops. The flop figures were read from
the slow-corner Liberty of the PDK for an RVT SDFHx1 driving a small load. The
clock term assumes up to 100 ps of clock path below the point that launch and
capture share, which holds for paths inside one level.

=========================================================  =========
Item                                                       ps
=========================================================  =========
Period                                                     677.9
Setup uncertainty                                          -20.0
Clock variation, 5% late and 5% early on 100 ps            -10.0
Setup of the capturing scan flop                           -31.0
Clock to output of the launching flop (78 ps, 5% late)     -81.9
Left for logic and wire, with the 5% late derate           535.0
Left for logic and wire, as Liberty delays                 509.5
=========================================================  =========

An RVT XOR2 takes about 45 ps at this corner and an SLVT one about 26 ps, so a
stage holds about eleven RVT XOR2 levels before wire, or eight to nine once
wire and fanout are allowed for. The syndrome and Chien XOR trees are split
into stages of that depth. SLVT cells are used only where a path needs them
and stay at most 25% of the cells of each level.

8.2 Top port budgets
--------------------

The port budgets of ``dlx_top`` are the specification's. They are given below
as the delay outside the block and what is left inside at the slow corner.

=========================================  ===========  ========  ===========
Ports                                      Direction    Outside   Left inside
=========================================  ===========  ========  ===========
``pcs_*``                                  in           270 ps    387.9 ps
``mem_line_ready``, ``mem_cmd_ready``      in           340 ps    317.9 ps
``mem_*`` data, valid and last             out          305 ps    352.9 ps
``lnk_*``                                  out          370 ps    287.9 ps
``reg_*``                                  in and out   4 ns      5.98 ns
Every port in ``shift``                    in and out   2 ns      2.98 ns
=========================================  ===========  ========  ===========

The figures left inside subtract the outside delay and the setup uncertainty
from the period. Every top output is driven from a flop, and every input
lands in a flop next to its pin, except the two ready inputs, which also drive
their stream's output register enable (section 4.5).

8.3 Clock insertion and skew
----------------------------

Skew must stay within 120 ps across the hierarchy. The slice root gates add
insertion delay to the slices, and balancing the top's tree against them would
delay the top's output flops. The ``lnk_*`` outputs set the limit. From the
clock port edge, 677.9 - 370 - 20 = 287.9 ps are left for the insertion delay
to the link flops, their clock-to-output and the output buffer and wire. With
the 5% late derate on all of it, insertion plus output path must stay within
274 ps. An SLVT flop with a BUFx4 into the 5 fF port load takes about 74 ps at
the slow corner, against about 130 ps for RVT cells, so the link output flops
and their buffers are SLVT. Allowing 90 ps for that output path with its wire
leaves at most 184 ps of insertion.

The link output flops and the other port registers of the top therefore get an
early, direct clock branch from the root, and the rest of the tree is held to
the limits below. All are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Branch
     - Measured from
     - Insertion delay
   * - Port registers of ``dlx_top``: PCS and ready pin flops, stream output
       registers, link output flops
     - ``core_clk`` port
     - 150 to 180 ps
   * - Trunk to the ``core_clk`` pin of each slice
     - ``core_clk`` port
     - At most 90 ps, the four pins within 10 ps
   * - Slice leaves, inside the slice
     - slice ``core_clk`` pin
     - At most 180 ps
   * - Slice leaves, total
     - ``core_clk`` port
     - At most 270 ps
   * - Other registers and macros of ``dlx_top``
     - ``core_clk`` port
     - 150 to 270 ps

The spread from the earliest port register (150 ps) to the latest slice leaf
(270 ps) is the 120 ps skew limit. The slice insertion limit of 180 ps is set
before the slice is hardened, and covers its root gate, unit gates and leaf
buffers. The ungated registers of a slice are balanced to its gated leaves.
The dispatcher staging registers are balanced close to the port branch,
because the 256-bit path from the PCS pin flops would otherwise need hold
buffers for the full skew. These limits are checked at the slow corner after
each level's tree is built, and across the hierarchy by flat timing at layout.

8.4 Slice port budgets
----------------------

Every slice output is driven from a flop, and every slice input lands in a
flop next to its pin. The budgets below split the period between the slice and
the top and charge the whole skew limit to the top's side. On the way in, the
top spends about 130 ps on its launch flop and output buffer, about 40 ps on
the channel wire with one repeater and up to 120 ps on skew, which rounds to
300 ps. On the way out, the top spends up to 120 ps on skew, about 40 ps on
wire, 31 ps on setup and up to 200 ps on logic before its capture register
(the window test of a claim), which rounds to 400 ps. The slice side keeps
the rest.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 18 18

   * - Ports
     - Dir.
     - Mode
     - Outside the slice
     - Left inside
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_tag``, ``in_wake``
     - in
     - ``func``
     - 300 ps (44%)
     - 357.9 ps
   * - ``cfg_correct_en``, ``core_rst_n``
     - in
     - ``func``
     - 300 ps (44%)
     - 357.9 ps
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``,
       ``out_tag``, ``out_fail``, ``out_err_count``
     - out
     - ``func``
     - 400 ps (59%)
     - 257.9 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - ``shift``
     - 2 ns
     - 2.98 ns

The slice keeps 257.9 ps for its output flop and buffer, about twice what RVT
cells need. These budgets are not locked. They are written into the slice
constraints and checked against the top by flat timing.


9 Floorplan
===========

9.1 Slice outline
-----------------

The slice outline is derived from 57% starting utilization. The cell area
assumes 0.115 um2 per cell on average, the middle of the 0.10 to 0.12 um2
expected for ASAP7 logic of this mix, and the macro keep-out is 2 um on the
three sides away from the core edge. The derivation is given below.

=================================================  ====================
Item                                               Value
=================================================  ====================
Cells                                              58,000
Cell area at 0.115 um2                             6,670 um2
Row area at 57%                                    11,702 um2
Frame buffer macros, 2 x 8.36 x 28.0 um            468 um2
Macros with keep-out, 2 x 12.36 x 30.0 um          742 um2
Core area                                          12,444 um2
Length at 45 um height                             276.5 um
Outline                                            280 x 45 um
Starting utilization at 280 x 45 um                56.2%
=================================================  ====================

The outline is derived again from the first synthesis, with its cell area in
place of the estimate, as length = (cell area / 0.57 + 742 um2) / 45 um,
rounded up to the next 5 um. The height stays 45 um. A longer slice widens the
die by the same amount and leaves the channels unchanged. The rows snap to the
0.27 um row height inside the outline.

9.2 Slice placement
-------------------

Inside a slice, the syndrome unit sits at the west end, Berlekamp-Massey in the
middle, and the Chien array and correction toward the east end. The two frame
buffer macros stand side by side in the middle third against the north core
edge. Their pins lie on one 28 um edge on M4, so the west macro faces its pin
edge west and the east macro is mirrored to face east, each toward the logic
that drives it, with room for hold buffers. ``in_*`` pins are on the west
edge, ``out_*`` and ``cfg_*`` on the east edge, and clock, reset and scan pins
on the south edge. The slice routes on M1 to M6, with its supply pins on M6.

9.3 Top floorplan
-----------------

The top die is 370 x 230 um (1.61:1) with a 2.5 um margin to the core on every
side. The regions are placed as listed below, in die coordinates from the
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West strip, 20 um
     - 2.5 to 22.5
     - 2.5 to 227.5
     - ``dlx_dispatch``
   * - West channel, 10 um
     - 22.5 to 32.5
     - 2.5 to 227.5
     - Repeaters, trunk, spares
   * - ``u_slice3`` (south)
     - 32.5 to 312.5
     - 11.5 to 56.5
     - Slice
   * - ``u_slice2``
     - 32.5 to 312.5
     - 65.5 to 110.5
     - Slice
   * - ``u_slice1``
     - 32.5 to 312.5
     - 119.5 to 164.5
     - Slice
   * - ``u_slice0`` (north)
     - 32.5 to 312.5
     - 173.5 to 218.5
     - Slice
   * - Five channels, 9 um
     - 32.5 to 312.5
     - South, between the bands and north
     - Repeaters, trunk, spares
   * - East channel, 10 um
     - 312.5 to 322.5
     - 2.5 to 227.5
     - Repeaters, slice output capture
   * - East strip, 45 um
     - 322.5 to 367.5
     - 2.5 to 227.5
     - Reorder macros, ``dlx_reorder``, ``dlx_replay``, ``dlx_drain``,
       ``dlx_regs``

Across, 2.5 + 20 + 10 + 280 + 10 + 45 + 2.5 = 370 um. Up, 2.5 + 5 x 9 + 4 x 45
+ 2.5 = 230 um. Every channel is within the specification's 12 um. The
regions give the following loads:

* The slices take 50,400 um2 of the 82,125 um2 core.
* The west strip holds about 1,960 um2 of dispatcher cells (about 4,100
  staging flops and the port flops) in 4,500 um2, or 44% before repeaters and
  hold buffers.
* The east strip is 10,125 um2. The eight reorder macros (8.36 x 33.6 um)
  take about 2,950 um2 with their keep-outs, and the other 25,000 planned top
  cells take about 2,875 um2 of the remaining 7,175 um2, or 40%.

The reorder macros stand in two columns of four in the southern two thirds of
the east strip, back to back, with the pin edges facing out. The west column
faces the slices and the reorder write-back, and the east column faces the
drain and the memory pins. ``dlx_replay`` and ``dlx_regs`` sit in the northern
third under the link and register pins. The top routes on M1 to M7 and crosses
the slices north to south on M7. Its grid uses M8 and M9.

9.4 Pins
--------

The pin counts at W = 64 (and at W = 80 where they differ) fit their edges as
shown below.

=====================  ========================  ========  ======  ==============
Level and edge         Ports                     Pins      Edge    Pitch
=====================  ========================  ========  ======  ==============
Slice, west            ``in_*``                  76 (92)   45 um   0.59 (0.49) um
Slice, east            ``out_*``, ``cfg_*``      82 (98)   45 um   0.55 (0.46) um
Slice, south           Clock, reset, scan        19        280 um  14.7 um
Top, west              ``pcs_*``                 258       225 um  0.87 um
Top, east              ``mem_*``                 293       225 um  0.77 um
Top, north, east end   ``lnk_*``, ``reg_*``      103       55 um   0.53 um
Top, south             Clock, reset, scan        83        365 um  4.4 um
=====================  ========================  ========  ======  ==============

``reg_clk`` and ``reg_rst_n`` are with the register port on the north edge.
``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are on
the south edge.

9.5 Power grid and IR drop
--------------------------

Static IR drop must stay within 3% on each rail across both levels. A cell in a
slice sees the drop of the top grid at the slice supply pins plus the drop of
the slice grid below them, because the drops add. The budget is split 1% in
each slice, from its M6 supply pins down to its cells, and 2% at the top, from
the bumps through M9 and M8 down to the top cells and the slice pins. At the
nominal 0.7 V that is 7 mV in the slice and 14 mV at the top. The top carries
the current of all four slices as well as that of its cells, which is why it takes the
larger share. Macro power is 3 mW per 64x64 macro (6 mW per slice) and 4 mW
per 128x64 macro (32 mW at the top).


10 Test and spares
==================

10.1 Scan
---------

Each slice has eight scan chains and the top another eight, so
``scan_in`` and ``scan_out`` are 40 bits wide. They map as follows.

=========================  =================================================
Top port bits              Chains
=========================  =================================================
``scan_in[7:0]``           Top chains 0 to 7
``scan_in[8s+15:8s+8]``    Chains 0 to 7 of ``u_slice<s>``, s = 0 to 3
``scan_out``               Same mapping as ``scan_in``
=========================  =================================================

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after global placement, balanced in length within each
level. No chain mixes clock domains, so the ``reg_clk`` flops of the top form
top chain 7. Synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverting output,
so a chain may invert, and the shift test allows for it. Both clocks run at
200 MHz in ``shift`` mode, and ``scan_en`` opens every clock gate through its
test enable. In the RTL the scan ports exist with ``scan_out`` tied to 0.

10.2 Spares
-----------

A spare group holds two NAND2, two NOR2, two inverters, an XOR2, an AO22 and a
scan flop, about 0.95 um2 at the smallest drives. Its flop sits on an existing
clock leaf, its inputs are tied and its outputs left open. Groups are placed
after global placement so that one lies within 25 um of every point of each
level. A line of groups along the middle of a region w wide, at pitch p,
covers the region when (w/2)^2 + (p/2)^2 is at most 25^2. The grid that
follows for each level is given below.

.. list-table::
   :header-rows: 1
   :widths: 38 20 12 10 20

   * - Region
     - Lines
     - Pitch
     - Groups
     - Farthest point
   * - Slice, 280 x 45 um
     - Two, at y = 11.25 and 33.75 um
     - 40 um
     - 14
     - 22.9 um
   * - Slice, by the Chien root counter
     - Extra
     -
     - 2
     -
   * - Top, west strip and channel (30 um)
     - One, at x = 17.5 um
     - 38 um
     - 6
     - 24.2 um
   * - Top, east channel and strip (55 um)
     - Two, at x = 326.25 and 353.75 um
     - 40 um
     - 12
     - 24.3 um
   * - Top, five 9 um channels
     - One per channel
     - 47 um
     - 30
     - 23.9 um
   * - Top, by the status register
     - Extra
     -
     - 2
     -

Each slice has 16 groups (about 15 um2, 0.2% of its cell area) and the top 50
(about 48 um2, 1.0% of the roughly 4,800 um2 of top cells), both within the
specification's 2%. The extra groups stand by the Chien root counter and by the
status register, where revision A1 changes logic. The reserved bit of the
status register takes the sticky poisoned-line flag in A1. Groups that fall on a macro move to the nearest
free site.
