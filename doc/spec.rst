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
corner (SS, 0.63 V, 100 C) and holds 16 SRAM macros.

The ports, registers, frame format and codes, and the outcome of every
collision at the ports are specified in the Walleyen-DLX Interface. This
document gives the design behind them.


1 Design
========

The design has two levels. ``dlx_slice`` is a hardened partition that is
placed four times (``u_slice0`` to ``u_slice3``). ``dlx_top`` holds the four
slices and the units that serve all of them. Data flows from west to east. The
dispatcher receives PCS beats on the west edge and feeds whole frames to the
slices, the slices decode and correct them, and the reorder buffer, replay
control and drain in the east strip restore order and send lines and commands
to the memory side on the east edge.

The units are listed below in data-flow order. The cell counts are the
planned sizes at W = 64, with the Chien estimate corrected after the first
synthesis (section 3.1).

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
     - 17,000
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

The planned sizes are about 34,000 cells per slice and 35,000 at the top. The
top's figure includes the wrappers, clock gates and reset registers that the
unit estimates leave out.

Every parameter is defined in ``dlx_pkg`` and is never overridden at an
instance, because the hardened slice and the simulation of the top are built
from the same RTL. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``dlx_ram_64x64``, ``dlx_ram_128x64``,
``dlx_clock_gate``, ``dlx_sync`` and ``dlx_reset_sync``. No flop has an
asynchronous reset.


2 Decoding
==========

2.1 Decoding over W bits
------------------------

The frame fields, the BCH code and the rules by which a frame passes or fails
are given in the Walleyen-DLX Interface, section 2. A slice decodes W bits per
cycle, so a frame takes WORDS = ceil(1024/W) words. Where W does not divide
1024, the dispatcher appends PAD = WORDS*W - 1024 zero bits after bit 1023.
The extended word ``c'(x) = c(x) x^PAD`` is still a multiple of g(x), and its
length N' = WORDS*W is at most 1,056, well inside 2047. The slice therefore
decodes it as a codeword of the same code shortened to N'. Extended bit i has
degree N'-1-i, and word w holds extended bits wW to wW+W-1, with word bit j
being extended bit wW+j.

The syndromes are ``S_i = c'(alpha^i)`` for i = 1 to 20. Only the odd ones
are computed over the words, and the even ones follow as ``S_2i = S_i^2``.
The error locator is ``Lambda(x) = product of (1 - X_l x)`` with ``X_l =
alpha^d_l``, where d_l is the degree of error l, and the Chien search tests
``Lambda(alpha^-d) = 0`` at every degree d. Roots at pad degrees are masked
before they are counted, which is why a locator that places an error in the
pad fails the frame.

2.2 Header check and slot choice
--------------------------------

The dispatcher reads the sequence check of the raw beat 0, before BCH
decoding, and passes the result to the slice as the frame's tag. The tag only
names a failed frame for its NAK. The slot that a frame is stored in is chosen
by the BCH-corrected number (section 5.2), because two bit errors in the 13
header bits make the check fail a frame that BCH corrects, and three errors
often pass the check with a wrong number. Of the 286 patterns of three errors
in the header, 220 pass the check with a wrong number, in an exhaustive count
over all patterns.


3 Width, rate and latency
=========================

3.1 Decode width
----------------

The decode width W is ``dlx_pkg::DECODE_WIDTH``. It may be 32, 48, 64 or 80,
and it is set at the first synthesis to the legal value whose slice comes
nearest the planned size. That size was 58,000 cells. The slice cell counts
below come from synthesis at the slow corner.

=====  ===========  ============================================================
W      Slice cells  Run
=====  ===========  ============================================================
32     21,225       Trial synthesis of the slice alone, outside the flow
48     none         Not synthesized
64     30,066       First synthesis at 64 bits
80     34,042       First synthesis at 80 bits
=====  ===========  ============================================================

No legal width reaches 58,000 cells, and 80 comes nearest, so W is 80. The
estimate was high because synthesis shares XOR terms across the Chien
positions, which brings the Chien unit to about 17,000 cells at W = 64 rather
than 38,000. The planned slice size is therefore corrected to about 34,000
cells. The top, with the slices as black boxes, came to 36,752 and 36,789
cells in the first syntheses, against the planned 35,000.

The sizes that follow from W are given below. A slice takes a frame every
WORDS cycles, and the block takes one every WORDS/4 cycles but never faster
than the PCS delivers them (one every 4 cycles).

===  =====  ===  =====  ======================  ======================
W    WORDS  PAD  N'     Slice cycles per frame  Block cycles per frame
===  =====  ===  =====  ======================  ======================
32   32     0    1024   32                      8
48   22     32   1056   22                      5.5
64   16     0    1024   16                      4
80   13     16   1040   13                      4
===  =====  ===  =====  ======================  ======================

At W = 64 and 80 the block keeps up with the PCS and drops no frame at full
rate. At W = 48 it cannot take a frame every four cycles, and at W = 32 it
takes one frame every eight cycles.

3.2 Slice latency
-----------------

Slice latency is counted from the cycle in which a frame's last word enters
the slice pins to the cycle in which its last corrected word is visible at
``out_*``. The limit is WORDS + 28 cycles at every width. Only the Chien pass
grows with the width, and the other 28 cycles cover the syndromes,
Berlekamp-Massey, the hand-over and the output pipeline. The limit must hold
for every frame, at a new frame every WORDS cycles, in both Berlekamp-Massey
contexts.

The reorder window is sized for the number of frames inside the slices at
once, which is at most (WORDS + limit) divided by the block's cycles per frame.
That comes to 15 frames at W = 64, and the other widths stay below it, so the
limit of each width is safe for the reorder depth. The limits, and the
latencies measured in simulation of the slice RTL at each width, are given
below.

===  =============  =====================  ==================
W    Latency limit  Frames in the slices   Measured latency
===  =============  =====================  ==================
32   60             11.5                   57
48   50             13.1                   47
64   44             15                     41 to 42
80   41             13.5                   38 to 39
===  =============  =====================  ==================

The built pipeline gives WORDS + 25 cycles when a frame enters
Berlekamp-Massey at once and WORDS + 26 when it waits one cycle for the update
stage (section 4.2), so two to three cycles of margin are left.

An iteration of Berlekamp-Massey takes two cycles because it does not fit in
one stage. About 510 ps of logic fits between flops (section 8.1), which is
about eleven RVT XOR2 levels. A GF(2^11) multiplier is an AND plane followed
by about six XOR levels, the discrepancy adds a sum of up to eleven products
(four more levels), and the update needs another multiply and an add. Each
iteration is therefore split into a discrepancy step and an update step of one
cycle each.

Two contexts are needed because a slice can receive a frame every WORDS
cycles while Berlekamp-Massey takes 20, so two frames overlap in it. The
discrepancy and update logic serves both, and in each cycle one context takes
its discrepancy step while the other takes its update step. Frames an even
number of cycles apart become ready in the same phase. If a context could
only begin with a discrepancy step, the second frame would wait one cycle, and
because the Chien search is busy in every cycle at full rate the slip would
never clear. The first discrepancy of the binary algorithm equals S1, which
the syndrome stage delivers, so a context may begin with an update step and
start in either phase. Two contexts are enough at every width, because 20
cycles is less than two frame intervals even at W = 80.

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
     - 64 rows of 64 bits in each macro
     - W bits written and W bits read
     - 128 bits written and 128 read
   * - Reorder buffer, at the top
     - 8 x ``dlx_ram_128x64``
     - 128 rows of 512 bits, slot s in rows 2s and 2s+1
     - Half a row written and half a row read
     - One row written and one read

Up to W = 64 a word takes the low W bits of one row, and the rows of a frame
alternate between the two macros, so each macro is written and read every
other cycle. At W = 80 a word takes the same row in both macros, so a frame
takes 13 rows in each and both macros are written in every input cycle and
read in every cycle of the pass. The buffer holds frames in a ring of slots,
eight at W = 64 and four at W = 80. A frame holds its slot from its first
input word until one cycle before its last output word. At W = 80 with frames
back to back, the fifth frame's first word comes 52 cycles after the first
frame's, so four slots cover the latency limit of 41 with no slot to spare.
An assertion in the slice checks that the ring never laps a waiting frame. A
frame's rows are read only after its syndromes are complete, so a read never
meets a write to the same row.

At full rate the reorder buffer takes one frame (two rows) every four cycles
and releases one, half of what its ports give. When all four slices deliver
in the same cycle they bring 4W bits. The write-back collects each slice's
words into its own frame bank and queues the rows that complete for the
single write port. On the output side, the line stream carries 640 bits per
frame in four 160-bit beats and is busy every cycle at full rate. The command
stream carries at most three commands per frame and is busy at most three
cycles in four.


4 Units and pipelines
=====================

The stage tables in this section list the stage boundaries of the RTL.

4.1 Dispatcher
--------------

``dlx_dispatch`` captures every PCS input in a pin flop. In the next cycle it
decodes the beat. A beat with ``pcs_sof`` picks the lowest-numbered free
slice, and the sequence check of its header is written into that slice's tag
register. Each beat is written into one of 16 staging sections of 256 bits,
four for each slice, and each section has its own clock gate (4,096 flops in
all). A slice is fed only a complete frame, one word per cycle through a gated
W-bit input register, starting in the cycle in which the last beat is
written. ``in_wake`` is registered from the assignment and rises three cycles
before the first word.

A slice may be assigned a new frame while its previous frame is still being
fed, because the new beats only overwrite sections that the feed has finished
with. A slice is free when it has no frame waiting and its feed is idle or has
reached word FREE_WORD. Beat b of the new frame is written no earlier than b
cycles after beat 0, so FREE_WORD is the largest, over the four sections b, of
the last word that reads section b less b. That is 12 at W = 64, 9 at W = 80
and 28 at W = 32. Without a free slice the frame goes to the slice that has
sent section 0 and is furthest into its feed, and is dropped at any later beat
whose section that slice has not yet read out (Walleyen-DLX Interface, section
3). With no such slice either, it is dropped at beat 0.

The dispatcher stages are given below.

========  ======================================================  ==========
Stage     Work                                                    Cycles
========  ======================================================  ==========
Pin       ``pcs_valid``, ``pcs_sof``, ``pcs_data`` captured       1
Decode    Slice chosen, sequence check into the tag register,     1 per beat
          beat written into its staging section
Feed      One word into the slice's input register                1 per word
========  ======================================================  ==========

4.2 Slice
---------

A slice writes each incoming word into ``dlx_frame_buf`` and into
``dlx_syndrome``. The syndrome unit updates the ten odd syndromes by Horner's
rule, multiplying each by a constant and adding the word's contribution
through an XOR tree. ``dlx_bm`` runs the ten iterations of the binary,
inversionless algorithm as described in section 3.2, in a ring of discrepancy
and update stages that two frames use in turn. Terms above degree 10 are dropped,
and the degree L is kept in 5 bits so that L > 10 fails the frame.

``dlx_chien`` loads the locator into its coefficient copies, one copy for
every 16 positions, and synthesis is told to keep the copies apart. The
copies hold their value through an enable rather than a clock gate, because a
gate delayed their launch into the longest path by about 22 ps. In each cycle
of the pass the unit evaluates the locator at the W degrees of one word, reads
that word from the frame buffer, and flips the bits at the roots.
``dlx_slice_ctrl`` tracks the frame slots, drives ``out_*`` and the clock-gate
enables, and samples ``cfg_correct_en`` with each frame's last input word.

The slice timeline is given below. Cycle c0 is the last input word at the
slice pins, and e0 is the first evaluation cycle.

=============  ================  ==============================================
Cycle          Unit              Work
=============  ================  ==============================================
c1             pins, syndrome    Pin registers, frame buffer write, each
                                 syndrome's word contribution registered
c2             ``dlx_syndrome``  Horner accumulation, syndromes final
c3 to c22      ``dlx_bm``        The frame enters whichever ring stage is free.
                                 If the update stage is free, the first update
                                 (discrepancy S1) is written at once, with
                                 updates in c3, c5 to c21 and the locator
                                 ready in c22. Otherwise the updates are in c4
                                 to c22 and the locator is ready in c23
c23 or c24     ``dlx_chien``     Coefficient copies loaded, e0
e(w)           ``dlx_chien``     Word w evaluated, first half of the zero test
e(w+1)         ``dlx_chien``     Zero test finished, pad positions masked,
                                 roots counted per group of 16, frame buffer
                                 read
e(w+2)         ``dlx_chien``     Read data XOR root flags gives the corrected
                                 word. Root total and fail decision, outputs
                                 registered
e(w+3)         ``out_*``         Word visible at the slice outputs
=============  ================  ==============================================

Frames leave a slice in the order they entered it. The words of one frame
leave in WORDS consecutive cycles. A failed frame still sends all its words.
Those words carry flips at the roots found in them, none when correction is
off or, with the slice change of revision A1, when L is 10 or more. For L > 10
without that change the roots are those of the locator cut to degree 10.

4.3 Reorder buffer
------------------

Slice words go straight into a frame bank for each slice at the east edge of
the slices, with one clock gate per word (4,096 flops in all). Claim and
resolve descriptors are registered one cycle after the slice word and carry
the window test against both ``head`` and ``head + 1``, so that a release in
the same cycle does not lengthen the path. Only frames that claimed write
rows. Row 0 of a frame is ready at word floor(511/W) and row 1 at the last
word. A round-robin pick loads a gated 512-bit write register, which writes all
eight macros in the next cycle.

Slot s uses row 2s for frame bits 0 to 511 and row 2s+1 for bits 512 to 1023,
with macro m holding row bits 64m to 64m+63, and each macro has its own clock
gate. A release in cycle R reads row 2h in R and row 2h+1 in R+1. Both are
captured into a gated 1,024-bit record that the drain takes in R+3, so a
release can follow every four cycles. A release is held while a row of
``head``'s slot is still pending or in the write register. A failed frame's
rows that are already queued are still written, which is harmless because
the slot is FREE and is rewritten by its next claim.

The reorder stages are given below.

==========  =========================================================  ======
Stage       Work                                                       Cycles
==========  =========================================================  ======
Capture     Slice word into its frame bank                             1
Descriptor  Claim or resolve, window test against ``head`` and         1
            ``head + 1``
Table       Slot table updated (section 4.4)                           1
Write       Row picked into the write register, then written           2
Release     Row 2h, then row 2h+1, into the record                     2
Hand-over   Record taken by the drain                                  1
==========  =========================================================  ======

4.4 Replay control
------------------

``dlx_replay`` holds the whole slot table (state, attempt count,
``turned_away`` and ``nak_pending``). Claims and resolves reach it two cycles
after the slice word. Each slot is updated in one cycle, in slice order, then
by the stall refusal, then by the release (section 5.8). The NAK sender picks
the pending number nearest ``head`` with a registered mask of the slots at and
above ``head``, and drives registered ``lnk_nak_*`` outputs. Its stages are
listed below.

==========  ==========================================================  ======
Stage       Work                                                        Cycles
==========  ==========================================================  ======
Event       Claims, resolves, refusal and release update the table      1
Select      Pending number nearest ``head`` chosen, its bit cleared,    1
            ``lnk_nak_*`` registered
==========  ==========================================================  ======

4.5 Drain
---------

``dlx_drain`` takes a released frame's record, RS-encodes the line into a
gated 640-bit line buffer, and puts the valid commands, or the poison marker,
into a gated command buffer. Eight RS(10,8) encoders, each a linear map from
64 data bits to 16 check bits, encode the line.

Each stream has an output register, a skid register and a registered copy of
its ready input. A beat offered to the output stage is always copied into the
skid register as well. Whether the output register took it is learnt one cycle
later from the registered ready, and the skid register then supplies the beat
again if it was not taken. The ready input therefore reaches only the enable
of a ``dlx_clock_gate`` on the output register bank, and drives no mux on the
160 data bits. The ready path had about 298 ps of slack at synthesis.

The drain stages are given below.

==========  ==========================================================  ======
Stage       Work                                                        Cycles
==========  ==========================================================  ======
Encode      Record into the line and command buffers, RS check          1
            symbols, poison
Output      Output register loaded while ready is 1 or valid is 0       1
Skid        Beat offered again when the output did not take it          0 or 1
==========  ==========================================================  ======

4.6 Register block
------------------

``dlx_regs`` has a ``reg_clk`` side and a ``core_clk`` side. The ``reg_clk``
side runs a three-state, four-phase handshake. It registers the port, holds
the address and data stable, and passes the request as a level through a
``dlx_sync``. The core side samples the held address and data once the
synchronized request shows, performs the access one cycle later, holds the
read data stable and returns the acknowledge as a level through a second
``dlx_sync``. Address, write data and read data cross under the qualification
of these levels and need no synchronizer. The core side's request
synchronizer, acknowledge level and read data keep their state through a core
reset, which the ``reg_clk`` side learns of only two edges late. An access
that the core performed just before the reset is therefore acknowledged with
its own read data within three ``reg_clk`` cycles of the reset, and is not
performed again. Any other access waits, and the core performs none until the
cycle after its reset ends. The configuration registers and the
eleven 32-bit saturating counters live on the core side. The stages are given
below.

=============  ==================================================  ==============
Stage          Work                                                Cycles
=============  ==================================================  ==============
Port           ``reg_*`` inputs registered                         1 ``reg_clk``
Request sync   Request level into ``core_clk``                     2 ``core_clk``
Sample         Held address and data sampled                       1 ``core_clk``
Access         Decode, read or write                               1 ``core_clk``
Ack sync       Acknowledge level into ``reg_clk``                  2 ``reg_clk``
Output         ``reg_ack`` and ``reg_rdata`` registered            1 ``reg_clk``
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

A frame claims its slot at its first output word, by the number n in bits 0
to 7 of word 0 as the slice sends it. For a failed frame these bits carry the
flips at the roots found in word 0 (section 4.2), so without the slice change
of revision A1 the number of a frame with L > 10 is not specified. If n is in
the window and slot n is FREE,
the slot becomes CLAIMED by that frame, and the frame's words are written into
the slot's rows. Otherwise the frame writes nothing and is counted in
CNT_DISCARD, and if n is in the window and slot n was CLAIMED by another
frame, its ``turned_away`` flag is set. Only a FREE slot can be claimed, so a slot that is PRESENT or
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
A count of 3 means this is the fourth failure. It makes the slot POISONED only
if a later number in the window is PRESENT or POISONED, which proves that t
was sent. Otherwise the count stays at 3 and t is queued for a NAK again. The
later-number flag is one cycle old, which can only delay a poison, because a
later number leaves the window after t. If t is outside the window or slot t
is not FREE, the failure is only counted in CNT_FAILED. A failed frame whose
tag check failed is counted in CNT_UNIDENT and charged to no number.

Without the proof, a failed copy of frame 0 whose tag reads 1 could charge 1
four times and poison it before 1 was sent. The stall timer would then poison
0, both would be released, and the real frame 1 would be discarded as outside
the window.

5.4 Head stall timer
--------------------

The head stall timer recovers a ``head`` whose every copy fails unidentified.
It runs only while slot ``head`` is neither PRESENT nor POISONED and some later
number in the window is PRESENT or POISONED, which proves that ``head`` was
sent. It restarts whenever it is not running, whenever a NAK of ``head`` is
sent and whenever ``head`` changes. It expires between STALL_TIMEOUT and
STALL_TIMEOUT + 4 cycles after it last started. The refusal takes effect in
the cycle after the expiry and is dropped if ``head`` moved in that cycle. If
slot ``head`` is then FREE, ``head`` is refused as if a frame tagged ``head``
had failed (section 5.3), including the proof needed for a fourth failure.
For a refusal that proof always holds, because the timer runs only while a
later number is PRESENT or POISONED and that number keeps its state until it
is released after ``head``. The branch of replay control that NAKs a refused
``head`` without the proof is therefore never taken, which ``make proof``
shows by induction, and it is kept in the RTL.

If slot ``head`` is CLAIMED at the refusal, a frame is still arriving. Nothing
is charged, the timer restarts, and the refusal waits for that claim to
resolve. It takes effect in the cycle in which the slot becomes FREE again,
after the slice events of that cycle, so a failed claim that is charged
through its tag and the refusal both count. It is dropped if the frame is
corrected and the slot becomes PRESENT, or if ``head`` moves. A CLAIMED
``head`` is never refused, so a good copy that is still arriving is released
under its own number. Without the wait, copies that fail unidentified and
arrive in step with the timer would hold every expiry and the whole window
behind ``head``. A refusal is not counted in CNT_FAILED. An idle link never
causes a refusal.

5.5 Poison
----------

A POISONED slot is released like a PRESENT one, but the header fields of the
failed frame cannot be trusted. A poisoned slot therefore always sends a line,
with zero data and the poison mark in every codeword, and one poison marker
command in place of its command slots (Walleyen-DLX Interface, section 4). The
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
is dropped. A pending NAK whose slot has become PRESENT or POISONED is held
back until the release clears it, so that no NAK leaves for a number that is
about to be acknowledged. A NAK queued in the cycle in which its number is
selected for sending sets the pending bit again and is sent once more.

5.8 Events in one cycle
-----------------------

All events of a cycle see the window as it stands at the start of the cycle,
and their results take effect together at its end. Within the cycle they are
applied in the following order:

1. First words and last words of the slices, in slice order 0 to 3. Each
   slice sees the slot table as left by the lower-numbered slices. Two slices
   that claim the same number in one cycle therefore give the claim to the
   lower-numbered one, and the other is turned away.
2. The stall refusal. It acts on the slot as the slices left it, and only if
   that slot is FREE. A failure charged to ``head`` by a slice and a refusal
   in the same cycle therefore both count.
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
firmware sets CTRL.LINK_EN, and it rises after the quiet time (Walleyen-DLX
Interface, section 5.1). Firmware writes QUIET first and sets LINK_EN after
it, so a quiet time of at least the link round trip protects the restart even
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
is written. ``make model`` runs both outside CI. Each counterexample became a
case in ``tests/cases`` and a testbench run.

6.1 What the models check
-------------------------

The message model (``dlx_link``) holds the transmitter (its window of
unacknowledged frames, replay on a NAK or on a time-out, and the restart at 0
when ``lnk_up`` rises), a link that drops, corrupts and delays frames, and the
receiver's slot table with NAK, acknowledge and core reset. A corrupted frame
arrives failed with a good tag, failed with a failed tag, or with a
miscorrected number. A message that the receiving state does not expect is an
error.

The write-back model (``dlx_writeback``) follows the pipeline cycle by cycle.
It holds the slot table, claims at first words and resolves at last words from
two slices, the word writes and row reads of the reorder memory, the release,
the NAK queue and the stall timer, ordered as in section 5.8, with only the
stalls and bypasses that this specification states.

Both check the following properties:

* Ownership. A slot is claimed by at most one frame, and only that frame
  writes it.
* Data. A released slot delivers the frame that carries its number, or poison.
* Order. Numbers are released in sequence, each once per pass of the window.
* Deadlock. In the message model, ``head`` can always be released while frames
  are outstanding. In the write-back model, ``head`` can always advance.

6.2 What the models leave out
-----------------------------

Both run at the smallest size at which requests collide. The window is 2
numbers, sequence numbers run modulo 4, and two slices are modelled. A number
is poisoned at its second failure instead of its fourth, because four attempts
took the message model past five minutes. Payloads carry their number modulo 8
and a session bit, so that a stale or misplaced frame is seen. The BCH
arithmetic is left out, and a frame's outcome is chosen freely. Timer and
quiet-time values are left out, and an expiry may happen at any time at which
the timer runs. The decode width, the register port, the counters and the
stream beats are left out, and the drain only takes or refuses a release.

In the message model the link holds one frame, the return path two messages,
and one core reset may happen. The state is rebased after each release, which
is exact because every rule depends only on numbers relative to ``head``. That
cut the run from 13.9 million states in 6 min 9 s to the figure below. In the
write-back model a frame is three words over two rows, and frames come from the
transmitter's window lagging by at most one release. It has no reset and no
transmitter.

6.3 Results
-----------

The results of the final ``make model`` run are given below. Both ran on four
threads.

=================  ==========  ========  ===============  ================
Model              States      Time      Safety           Liveness
=================  ==========  ========  ===============  ================
``dlx_link``       3,519,552   86 s      No error found   Proved
``dlx_writeback``  1,442,048   40 s      No error found   Proved
=================  ==========  ========  ===============  ================

The counterexamples that earlier versions of the models gave, and the rules
that followed, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Rule
     - Testbench run
   * - Frame 0 fails and its header check corrects to 1, so a NAK goes out
       for 1, which was never sent.
     - The transmitter ignores a NAK for a number that is not outstanding
       (Walleyen-DLX Interface, section 5.2).
     - ``errors`` (miscorrected tag)
   * - Frame 0 is sent and replayed, and both copies fail with tags reading
       1. Number 1 is poisoned, the stall timer then poisons 0, both are
       released, and the real frame 1 is discarded.
     - A fourth failure poisons only with a later number PRESENT or POISONED
       (section 5.3).
     - ``errors``, ``idle``
   * - A delayed copy of an old frame arrives after the window has moved on
       by 192 numbers and is taken for a new frame.
     - The stale-copy limit on the link (Walleyen-DLX Interface, section
       5.2).
     - None, a limit on the link

Changing a rule of the final models back to an earlier choice gives an error
in the cases below, which are the reasons for those rules.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule changed
     - Result
   * - The stall timer runs while the link is idle or down
     - Frames never sent are poisoned and acknowledged (section 5.4)
   * - The stall timer may refuse a CLAIMED ``head``
     - A good replay is released under a later number (section 5.4)
   * - A frame may claim a POISONED slot
     - Old data is released under a later number (section 5.2)
   * - ``lnk_up`` rises before the link has drained
     - A frame from before the reset fills a slot of the new session
       (section 5.9)
   * - The stall timer and the slices decide from the table at the start of
       the cycle
     - A refusal overwrites a claim of ``head`` in the same cycle, and
       without slice order two slices claim one slot (section 5.8)

Without a NAK for a frame that was turned away (section 5.3), neither model
finds an error, because the transmitter's time-out recovers the frame. The
NAK is kept because it saves that time. The models also settled that
acknowledges are cumulative and in order with the NAKs, and that the
transmitter's time-out replays any outstanding frame.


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
given in the Walleyen-DLX Interface, section 10, leave margin over that, and
both clocks must run throughout.

7.3 Reset of one domain
-----------------------

A core reset alone clears all core state. ``head`` returns to 0, every slot is
FREE, the NAK queue is empty, the counters are 0, the configuration returns to
its reset values and LINK_EN is cleared. ``lnk_up`` is 0, ``lnk_ack_seq`` is
255, ``lnk_nak_valid`` and both stream valids are 0, and PCS beats are
dropped. The slices are reset with the top. The ``reg_clk`` side keeps
running, and its handshake waits for the core's acknowledge (section 4.6).

A register reset alone clears the handshake state of the ``reg_clk`` side. The
core keeps running, and the configuration and counters keep their values. The
``reg_clk`` side starts no access until its acknowledge synchronizer shows the
core's real level again.

While either domain is in reset, no port behind it accepts a transfer. The
port-by-port behaviour, and what happens to an access that meets either
reset, is given in the Walleyen-DLX Interface, section 10.

7.4 Clock gating
----------------

Every clock gate is a ``dlx_clock_gate``, with ``scan_en`` as its test enable,
and no gate is inferred. Every gate's enable includes its domain's registered
reset, so gated logic receives clock edges throughout reset and is cleared
like the rest. Without that, a slice root gate closed during reset would leave
the slice state unknown, and a phantom output word could resolve a slot.

Each slice has a gate at the root of its clock tree with the enable
``in_wake | keep_awake``, where ``keep_awake`` is a register on the ungated
clock loaded with reset or busy. The dispatcher raises ``in_wake`` three
cycles before a frame's first word and holds it while the slice has a frame
assigned. The slice is busy until its last output word, and the root gate
closes one cycle after it. The ``in_wake`` and reset pin flops are also on
the ungated clock. Unit gates follow inside both levels. The planned gates are listed
below.

=========================  =======  ============================================
Gate                       Level    Enable, besides the reset
=========================  =======  ============================================
Slice root                 slice    ``in_wake`` or a frame in the slice
Syndrome                   slice    A word entering or syndromes finishing
Berlekamp-Massey ring      slice    A frame in the ring
Chien search               slice    Hand-over or pass in progress, except the
                                    coefficient copies, which use an enable
Frame buffer macros        slice    Read or write in the next cycle
Dispatcher staging         top      A beat is written into the section (16 gates)
Slice input registers      top      A word is fed to the slice (4 gates)
Reorder frame banks        top      A slice word for that word (one per word)
Reorder write register     top      A row is picked for writing
Reorder record             top      A release read
Reorder macros             top      Row write or release read, one per macro
Drain buffers              top      A record taken into the line or command buffer
Stream skid registers      top      A beat is offered to the output stage
Stream output registers    top      Ready is 1 or valid is 0
=========================  =======  ============================================

7.5 Idle power
--------------

Standard-cell power with the clocks running and no frames must be at most 15%
of the power at full rate. In the first synthesis at 80 bits the slices hold
about 136,000 of 173,000 cells (79%), and at full rate nearly all switching is in the slices,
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

8.3 Clock skew and insertion
----------------------------

Skew must stay within 120 ps across the hierarchy at every corner. Port
budgets count from the mean clock arrival at the top's registers, and
sign-off holds every port register within 5% of the period (33.9 ps) of that
mean. A port register is a register of the top at the far end of a timed path
from a data input or to a data output, and sign-off counts 583 in R12. The
``lnk_*`` outputs therefore leave 677.9 - 370 - 20 = 287.9 ps after the mean
arrival for their flop's clock-to-output and the output buffer and wire, and
the port registers stay on the main tree with the rest. An SLVT flop with a
BUFx4 into the 5 fF port load takes about 74 ps at the slow corner, against
about 130 ps for RVT cells, so the link output flops and their buffers are
SLVT. An early branch for the link flops alone, as first planned, would break
the port register spread.

Every clock gate of the RTL is an ICGx1 in RVT. The slice root gate is swapped
for ICGx8DC and every other gate for ICGx2, both SLVT, before the tree is
built. The tree uses SLVT BUFx12f, BUFx16f and BUFx24 cells, leaves of up to
64 registers and hops of up to 120 um. On the slice this took the tree from
six levels below the root gate to four. The ungated registers of a slice are
balanced to its gated leaves. Stronger unit gates at the top (x4, x5, x8DC)
were tried in run R23: as x4 they brought the ungated leaves' registers
38.4 ps before the mean arrival at SS, beyond the port registers' window
below, and as x5 and x8DC the tree came out later, so the top keeps x2.

The register-file macros and their clock gates are taken off the tree before
it is built, and each is then hung on it beside the nearest register that
shared its clock: a macro without a gate of its own on that register's leaf
net, a macro's gate, with a strong buffer at the macro's clock pins, on the
branch above that leaf, two tree levels up in the slice and three at the top.
The reorder macros hold their write data for 50 ps after the clock at every
corner, and with two levels their write clock came about 12 ps after the
registers that launch into them (32 ps with the derates): 766 of the top's
4,877 hold buffers of release 1.1 stood before their write pins (runs R22
and R23). One level higher, they are clocked about a tree level before those
registers, and the write paths, which kept at least 181 ps of setup slack at
SS, give up that level.

Hold is repaired against the arrivals that the tree gives. At the top it is
repaired once after the tree, on estimated wires, and then after detailed
routing, on extracted wires, with a margin of 5 ps: on the routed top of run
R22, sign-off's hold slack came within 2.6 ps of the flow's extraction at
every endpoint where the flow read less than 15 ps, while the global routes
priced the tree's long branches up to 19 ps slower than extraction and so
called for buffers that the routed top did not need (run R23). The slice
keeps its repair on the global routes.

The limits below follow from what timing needs. A port register clocked some
time after the mean moves its port path by that time. An output loses it from
its setup slack and gains it in hold, and an input the other way round. On the
R12 layouts (run R14) the port paths keep at least 47.0 ps of setup slack at
SS, at ``lnk_up``, whose flop is clocked 16.6 ps after the mean, so setup
alone would let a port register stand about 63 ps from the mean. Hold is
tightest at FF, where the port paths keep at least 17.0 ps (the first flop of
a scan chain) and the PCS input flops 21.3 ps. Hold buffers are placed against
the arrivals that the tree gives, so a flop clocked later needs that much more
delay in front of it, and hold follows the spread without bounding it.
Sign-off's 33.9 ps is therefore the binding figure, and it gives the port
registers a window of at most 67.8 ps. Sign-off read 17.0, 16.6 and 19.0 ps at
SS, TT and FF on the R12 layout.

The 120 ps must hold the port registers and the leaves of all four slices
together. With the two windows side by side, the slices' leaves get
120 - 67.8 = 52.2 ps. The slice's own tree, from its clock pin through the
root gate, unit gates and leaf buffers, was fixed when the slice was hardened
and is given 35 ps of that (it spans 32.3 ps at SS in run R14). The four slice
clock pins, which the top's trunk drives, must then match within the
remaining 17.2 ps. The top's other registers and its macros are held by the
skew limit alone. No insertion delay is limited, because no budget counts from
the clock port.

The limits are listed below. They hold at every corner, on late arrivals with
the 5% derate.

=================================================  ===================================  ===================
Sinks                                              Measured against                     Limit
=================================================  ===================================  ===================
Every register and macro clock pin, both levels    Each other                           120 ps
Port registers of ``dlx_top``                      Mean arrival at the top's registers  33.9 ps either side
Leaves of the four slices together                 Each other                           52.2 ps
Leaves of one slice                                Each other                           35 ps
``core_clk`` pins of the four slices               Each other                           17.2 ps
=================================================  ===================================  ===================

Chip integration balances its clock against the mean arrival at the top's
registers, from which the port budgets count. The insertion delays from the
``core_clk`` port are published below without on-chip variation, as the
clock tree check measured them on the top of run R26, in ps. The tops of
releases 1.1 and 1.2 (runs R22 and R24) reached their registers 282.4 and
262.0 ps after the port on average at SS.

======  =======================  ===============  ===============  ===============
Corner  Top registers, mean      Port registers   Slice pins       Every sink
        (earliest to latest)
======  =======================  ===============  ===============  ===============
SS      342.5 (306.1 to 360.1)   329.5 to 359.6   171.2 to 175.3   291.4 to 360.1
TT      272.0 (245.1 to 285.7)   263.5 to 285.2   137.5 to 141.5   230.5 to 285.7
FF      236.0 (214.4 to 247.7)   229.2 to 247.3   120.6 to 124.6   199.6 to 247.7
======  =======================  ===============  ===============  ===============

The limits are checked at every corner on the flat routed design, top and four
slices with their parasitics, by the project's clock tree check, which also
prints the insertion delays. The timing across the hierarchy is checked by its
flat timing check.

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
     - 2.5 ns
     - 2.48 ns

In ``shift`` the tester has 2 ns at the top's pins, and the top keeps 500 ps
for its wiring to the slice, so the slice sees 2.5 ns outside.

The slice keeps 257.9 ps for its output flop and buffer, about twice what RVT
cells need. These budgets are not locked. They are written into the slice
constraints and checked against the top by flat timing.


9 Floorplan
===========

9.1 Outline derivation
----------------------

The four slices are stacked north to south between the west and east strips,
so the top can reach its 1.6:1 aspect only if the slice's height follows from
it. The slice core area A is the synthesized cell area, including the two
frame-buffer macros, divided by the 57% starting utilization. With the slice
core h high and A/h wide, a core space s of 1.08 um on each side of both
levels, and channels c, the top die measures as follows:

* Width, A/h + K, with K = 20 um (west strip) + 48 um (east strip) + 2c + 4s.
* Height, 4h + L, with L = 5c + 10s.

Setting (A/h + K) / (4h + L) equal to the aspect r gives

.. math::

   4 r h^2 + (r L - K) h - A = 0

and h is its positive root. It is rounded to whole rows of 0.27 um, and the
slice width in sites of 0.054 um then holds A. The outline is therefore derived
again at each synthesis from the synthesized area, and a larger slice grows in
both directions while the die keeps its aspect.

Every channel is 37 rows, or 9.99 um, within the specification's 12 um, so
that the bands sit on the top's row grid. The west strip is 20 um wide. The
dispatcher's roughly 4,100 staging and port flops come to about 1,960 um2 of
cells, which is about 46% of the strip in the W = 80 trial before repeaters
and hold buffers. The east strip is 48 um wide, because the rows beside the reorder
macros must be longer than 14 um to get tap cells. The figures of two trial
outlines are given below.

==========================  ======================  ======================
Item                        Trial at W = 64         Trial at W = 80
==========================  ======================  ======================
Slice core                  232.2 x 35.37 um        247.4 x 38.07 um
Slice rows                  131                     141
Slice die                   234.4 x 37.53 um        249.5 x 40.23 um
Top die                     324.5 x 202.2 um        339.7 x 213.0 um
Top aspect                  1.60                    1.59
==========================  ======================  ======================

The W = 80 figures are those of the first floorplan at 80 bits, whose placed
check reads 339.7 x 213.0 um and 1.59:1.

9.2 Slice placement
-------------------

Inside a slice, the syndrome unit sits at the west end, Berlekamp-Massey in the
middle, and the Chien array and correction toward the east end. The two frame
buffer macros stand back to back at the middle of the slice against the north
core edge, so that the rows under them stay whole. Their pins lie on one 28 um
edge on M4. The even-row macro faces its pins west to the syndrome and write
side, and the odd-row macro faces east to the Chien correction, each with a
strip of free rows in front of its pin edge for hold buffers. ``in_*`` pins
are on the west edge, ``out_*`` and ``cfg_*`` on the east edge, and clock,
reset and scan pins on the south edge. The slice routes signals on M2 to M6
and leaves M1 to the cells. Its supply pins are on M6.

9.3 Top floorplan
-----------------

The top's regions are placed as listed below, from west to east and with a
core space of 1.08 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Width
     - Contents
   * - West strip
     - 20 um
     - ``dlx_dispatch``, PCS pins on the west edge
   * - West channel
     - 9.99 um
     - Repeaters, clock trunk, spares
   * - Slice bands
     - Slice die width
     - ``u_slice0`` (north) to ``u_slice3`` (south), with a 9.99 um channel
       north of each band and one at the south
   * - East channel
     - 9.99 um
     - Repeaters, slice output capture
   * - East strip
     - 48 um
     - Reorder macros, ``dlx_reorder``, ``dlx_replay``, ``dlx_drain``,
       ``dlx_regs``, memory pins on the east edge, link and register pins on
       the north edge above it

For the trial at W = 80, 1.08 + 20 + 9.99 + 249.5 + 9.99 + 48 + 1.08 = 339.7 um
across, and 2.16 + 5 x 9.99 + 4 x 40.23 = 213.0 um up. The slices take 40,150
um2 of the 72,360 um2 die.

The eight reorder macros (8.36 x 33.6 um) stand back to back in two columns of
four in the middle of the east strip, centred north to south. The west column
faces its pins west to the write-back logic that comes from the slices, and
the east column faces east to the drain and the memory pins. The 5 um strips
in front of both pin edges may be filled to half density only, to leave room
for hold buffers. ``dlx_replay`` and ``dlx_regs`` sit north of the macros
under the link and register pins. The top routes signals on M2 to M7 and
crosses the slices north to south on M7. Its grid uses M8 and M9.

9.4 Pins
--------

Pins are placed on M4 on the east and west edges and on M5 on the north and
south edges. The pin counts at W = 80 fit their edges as shown below, with the
edge lengths of the trial outline.

=====================  ========================  ======  ========  ========
Level and edge         Ports                     Pins    Edge      Pitch
=====================  ========================  ======  ========  ========
Slice, west            ``in_*``                  92      40.2 um   0.44 um
Slice, east            ``out_*``, ``cfg_*``      98      40.2 um   0.41 um
Slice, south           Clock, reset, scan        19      249.5 um  13.1 um
Top, west              ``pcs_*``                 258     213.0 um  0.83 um
Top, west, channels    Scan chains 8 to 39       64      4 x 9.99  0.62 um
Top, east              ``mem_*``                 293     213.0 um  0.73 um
Top, north, east end   ``lnk_*``, ``reg_*``      103     48 um     0.47 um
Top, south             Clock, reset, scan        19      339.7 um  17.9 um
=====================  ========================  ======  ========  ========

``reg_clk`` and ``reg_rst_n`` are with the register port on the north edge.
``core_clk``, ``core_rst_n``, ``scan_en`` and the top's own scan ports
(chains 0 to 7) are on the south edge. Each slice has its scan pins on its
south edge, so its eight chains leave by the west edge beside the channel
below it and reach the slice along that channel. From the north and south
edges they crossed up to three slices on M7, the only layer that the top has
over a slice, which its grid needs too (run R15). The scan ports carry no
functional transfer, so they have no outside budget in ``func`` and the
tester's budget binds them in ``shift``. The top's
``core_clk`` pin stands below the slices' clock pins, so that the trunk to
them runs straight up.

9.5 Power grid and IR drop
--------------------------

Static IR drop must stay within 3% on each rail across both levels. A cell in a
slice sees the drop of the top grid at the slice supply pins plus the drop of
the slice grid below them, because the drops add. The budget is split 0.7%
in each slice, from its M6 supply pins down to its cells, and 2.3% at the top,
from the bumps through M9 and M8 down to the top cells and the slice pins. At
the nominal 0.7 V that is 4.9 mV in the slice and 16.1 mV at the top. The top
carries the current of all four slices as well as that of its cells, which is
why it takes the larger share. The split was set at RTL freeze from the built
grids, and the first split (1% and 2%) before either level existed.

Power and drop are signed off at steady full rate, because the idle budget
(section 7.5) is held against full-rate power and the supply must carry the
block's full load. The ``workload`` run of the testbench checks its steady
stretch and prints its bounds as the figures ``full_rate_from_ns`` and
``full_rate_to_ns``: from the edge at which the core takes the first beat of
frame 300 to that of frame 1,100 (1,270.9 to 3,440.5 ns, 3,200 cycles), in
which every frame enters four cycles after the one before and is sent once,
and as many frames are in flight at the end as at the start (17). Sign-off's
power window at both levels and the idle-power check's full-rate window take
these bounds. Outside them the run holds the reset, the register writes, the
wait for the link, the drain and the counter reads, and its whole-run
average is about a quarter lower.

Macro power is 3 mW per 64x64 macro and 4 mW per 128x64 macro, which
sign-off adds to each macro's own Liberty power at both levels. In the top's
analysis each slice draws 51 mW at its supply pins. This is the slice's own
sign-off figure on the steady stretch, 50.96 mW with the slice's extracted
parasitics at TT, rounded up (run R21). It is the figure of ``u_slice0``,
the instance that the slice's sign-off measures, and covers its cells, clock
tree and two frame-buffer macros with the power added to them. The project's
slice-power check also sums each slice on the same stretch from the top's
run and requires the charge to cover the busiest of the four and the slice's
own figure. The macro figures rest on the kit's register-file models and are
estimates.

The top is fed from a bump array, which stands for the chip's and keeps the
places it was first built with. Each rail has a column of bumps every 25 um,
the VSS columns 6.25 um west of the VDD columns, and a bump every 50 um along
a column, the VSS rows 20.68 um above the VDD rows. A bump's pad is 8 um
across, and sign-off takes it as three supply sources 4 um apart on its M9
strap. The M9 straps are 2 um wide, the widest the layer allows, in pairs
every 12.5 um, so each rail has a strap between its bump straps. M7 pairs
every 6.25 um, their straps 0.072 um apart, carry the current down to the
slices' M6 pins, and one pair straddles the slices' centre line (run R17).
A VSS bump column stands over that line, but the nearest VDD column is 6.5 um
away, so a slice's VDD current runs sideways on M8 to reach it. At full rate
M8 took 43% of the VDD drop with 2.0 um pairs every 6.0 um over the whole top,
and the drop was 2.34% on VDD. Over the slices M8 therefore carries two VDD
straps for each VSS strap, 1.3 um wide at the deck's wide-metal spacing of
1.0 um, in a pattern of 6.9 um. VSS current rises on M7 to the nearest VSS
strap of M8, so the VSS straps must stay close: with 2.0 um straps in a
9.0 um pattern VSS dropped 2.40%. Elsewhere M8 keeps its 2.0 um pairs every
6.0 um, which the reorder macros need on both rails: with the 1.3 um pattern
over the whole top the project's spread drop check read 2.61% on VSS at
those macros. With the pattern over the slices only, sign-off's drop at full
rate is 2.19% on VDD and 1.95% on VSS (run R21). In
the first grids, with M7 every 12.5 um, M8 and M9 at 1.6 um every 25 um and
one source a bump, the top's drop was 11.9% on VDD and 15.9% on VSS.

Each macro takes its current through M4 rails 1.536 um apart. With only the
core's M5 straps over it (two pairs on a macro 8.36 um wide), the slice's
drop was 1.13%, all of it at the macros. Both levels therefore give their
macros a grid of their own, with an M5 pair every 0.864 um joined to the
macro's M4 rails below and to the M6 straps above. The reorder macros stand
in abutting columns, and a macro grid with a halo on every edge ended each
macro's M5 straps 1.2 um inside its abutting edges, which left 36 of the 704
rails of the eight macros without a via (runs R13 and R23). The top's macro
grid keeps its halo on the pin edges only, so that every rail has a via, which
the project's rail-via check holds. On the top of run R26 the spread drop
check reads 1.46% on VDD and 1.84% on VSS at the reorder macros, against
2.37% and 2.26% on the top of release 1.1 (run R22).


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
level. At the top the flops of each clock domain are first ordered clock gate
by clock gate, each gate's flops in a serpentine through 10 um columns and
the gates from west to east, so that a chain changes gate only where one
gate's flops end: with the chains stitched by location alone, 2,938 of the
2,990 scan inputs that needed hold buffers took their data from a flop behind
another gate, whose subtree reached its registers up to 40 ps apart at FF
(run R23). No chain mixes clock domains, so the ``reg_clk`` flops of the top form
top chain 7. Synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverting output,
so a chain may invert, and the shift test allows for it. Both clocks run at
200 MHz in ``shift`` mode, and ``scan_en`` opens every clock gate through its
test enable. In the RTL the scan ports exist with ``scan_out`` tied to 0.

10.2 Spares
-----------

A spare group holds two NAND2, two NOR2, two inverters, an XOR2, an AO22, a
scan flop and a tie cell, about 1.15 um2 at the smallest drives. Its flop
sits on the clock leaf of the nearest ``core_clk`` register, its inputs are
tied and its outputs left open. Groups are placed after global placement so
that one lies within 25 um of every point of each level. Each region of a
level's own logic gets the smallest grid of groups whose cell half-diagonal
is at most 18 um, which leaves 7 um for legalization and the width of the
group. At the top the regions are the two strips with their channels and the
five channels between and around the slices, because each slice covers its
own area. The grids for the W = 80 outline are given below.

=========================================  ============  ======
Region                                     Grid          Groups
=========================================  ============  ======
Slice core, 247.4 x 38.1 um                2 x 9         18
Slice, at the Chien root counter           extra         1
Top, west strip and channel, 30 x 211 um   7 x 2         14
Top, east channel and strip, 58 x 211 um   7 x 3         21
Top, five channels, 249.5 x 10 um          1 x 8 each    40
Top, at the status register                extra         1
=========================================  ============  ======

A group whose site falls on a macro moves to the nearest point 1 um outside
it. After legalization the groups are fixed in place, so that later stages
move logic round them. The extra groups stand by the Chien root counter and
by the status register, where revision A1 changes logic. The reserved bit of
the status register takes the sticky poisoned-line flag in A1.


11 Revision A1
==============

Revision A1 is the released A0 layout of both levels changed in metal only.
No cell is added, moved or resized, and every change is made of the spare
cells of section 10.2, at most 30 gates each. A1 carries the two changes
listed below. The slice's change waits on the host vendor's approval, so it
has its own RTL patch and its own ECO step, and the top's change is built
without it, on the A0 slice, when make is given ``A1_SLICE=a0``. What A1
changes at the ports and registers is specified in the Walleyen-DLX
Interface, section 12.

===========  =====  ================================  =====  ============
Change       Level  RTL patch                         Gates  Spare groups
===========  =====  ================================  =====  ============
Ten errors   slice  ``a1_slice_root_count.patch``     4      18
Poison flag  top    ``a1_top_poison_status.patch``    11     75, 73, 32
===========  =====  ================================  =====  ============

``make a1-rtl`` applies the patches to a copy of the frozen RTL, so that make
still rebuilds A0, and the A1 netlists must be equivalent to the patched
copy. The ECO step of each level starts from its routed A0 database. Generated
names change from one A0 build to the next, so the step finds every cell and
net by query from the registers named here. Instance and net names, places
and figures below are those of the R12 databases for the slice and of the
release 1.3 databases (run R25) for the top.

A rebuild of A0 need not place every cell where the released A0 stands, and
the masks below M1 of the released A0 must be used again unchanged. A1 is
therefore built on the released A0 database, and the layers below M1 of the
released GDS of each level are recorded in ``runs/a0_base_layers.txt``: for
every layer from the well to V0, the count of its shapes and a digest of all
of them, flattened into the level's coordinates and sorted. A level's rows
are written once, from its released GDS, by
``make dlx_slice-a0-base-layers-record`` or
``make dlx_top-a0-base-layers-record``. The checks listed below compare a
layout with the record and fail on any added, removed or moved shape.

===========================  ==================================================
Command                      Layout compared with the record
===========================  ==================================================
``make a0-base-layers``      The A0 GDS of both levels in the build folder, which
                             must match before A1 is built on it
``make a1-base-layers``      The A1 GDS of each level that ``A1_SLICE`` builds
``make base-layers-bad``     A copy of the slice's A0 GDS with one gate shape
                             moved by one database unit, which must fail
===========================  ==================================================

With ``A1_SLICE=a0``, ``make a1-rtl`` applies the top's patch alone, so the
copy keeps the A0 slice RTL, and ``make a1`` builds the top's change on the
views and GDS of the A0 slice. This is the revision that ships if the host
vendor refuses the slice's change. Its equivalence proves the A1 top netlist
equal to the copy with the top's patch, with the slices compared at their
pins, and its layer comparison is that of the full A1 top, because the A0
slice keeps its layers. It is built, proved and signed off by the commands
below.

===========  ==================================================================================
Step         Command
===========  ==================================================================================
Build        ``make a1-on-a0`` (``make A1_SLICE=a0 a1 a1-synth a1-designs``)
Proof        ``make a1-on-a0-equiv a1-on-a0-bench a1-on-a0-bench-faults a1-on-a0-scan-shift``
             ``a1-on-a0-base-layers``
Sign-off     ``signoff run signoff/dlx_top_a1_on_a0.toml``
Views        ``make a1-on-a0-handoff``
===========  ==================================================================================

With ``A1_SLICE=a0`` the build has a folder of its own (``build/a1_on_a0``),
so both forms of A1 stand side by side, and ``make signoff`` builds, checks
and signs off both (runs R22, R24 and R26).

11.1 Ten-error frames
---------------------

A frame passes only when its root count equals the locator degree L
(Walleyen-DLX Interface, section 2.3). A frame in which the Chien search finds
more than nine roots can therefore pass only with L of 10, so failing every
frame with L of 10 or more fails every frame with more than nine roots and
changes nothing else. The limit is applied in the count stage of
``dlx_chien``, where a frame whose ``root_degree`` is 10 or more gets
``count_correct_en`` at 0, as if CORRECT_EN had been 0 for it. The frame then
fails on its nonzero degree, reports no corrected bits and leaves the slice
with no bit flipped. Nine errors are still corrected.

A ten-error frame then fails like any other failed frame. Its first word
claims a slot by its uncorrected number (section 5.2), as does the first word
of every frame with L > 10, whose number the A0 slice leaves unspecified
(section 4.2). The claim is released at its last word, and the failure is
charged to its tagged number (section 5.3). Its fourth failure poisons the
line once a later number proves that it was sent.

The root count itself is the slice's tight path. From the group counts
through the adder, the comparison with the degree and the output registers
``out_fail`` and ``out_err_count``, it had 44.8 to 49.9 ps of setup slack at
SS in R12, through SLVT cells, while every spare is an RVT cell of the
smallest drive. The input of ``count_correct_en`` had 407.8 ps. Trial edits
put the change at the four places listed below, and each row gives the
setup slack at SS of the worst path through the changed logic.

========================================================  =====  =========
Place of the change                                       Group  Slack, ps
========================================================  =====  =========
Fail flag forced before ``out_fail``, error count masked  15     -4.8
Root mismatch widened before its driver, NAND2 and INV    18     -9.6
Root mismatch widened before its driver, AO22             18     -17.1
``count_correct_en`` cleared for a degree of 10 or more   18     304.3
========================================================  =====  =========

With the last, the root-count paths keep their A0 slack.

11.2 Poisoned-line flag
-----------------------

``dlx_regs`` holds the flag as a ``core_clk`` register. It is set by
``count_poison``, the registered release pulse of replay control that also
advances CNT_POISON, and cleared by a write of STATUS with bit 1 at 1. A set
wins over a clear in the same cycle, and a core reset clears the flag. STATUS
reads it as bit 1.

Replay control registers ``count_poison`` from a release of ``head`` while
its slot is poisoned, with no enable, counter control or QUIET setting in its
way. The same release moves the reorder buffer out of its idle state and
latches ``record_poison`` from the same slot state, and the reorder buffer
accepts no other release until the drain has taken that record with
``record_take``. A slot is poisoned only by replay control (section 5.5), and
a line leaves poisoned only as the record of its release. Each
``count_poison`` pulse is therefore followed by exactly one record taken with
``record_poison`` at 1, and each such record is preceded by exactly one
pulse, unless a core reset falls between them, which clears the flag and
CNT_POISON as well. The flag and CNT_POISON thus follow the poisoned lines,
not only the releases.

A poisoned record reaches the drain three cycles after its release (section
4.3), so the release pulse announces the line before the drain offers it.
The flag is set at the edge after ``count_poison`` and reads 1 three cycles
before the line's first beat is offered, which the A1 bench checks with that
beat held (run R21).
The drain's own poison input (``record_poison`` with ``record_take``) is not
used, because it sits in the east strip over 200 um from the register block,
and a set from there would need a long wire with repeaters made of spares.
The spare flop nearest to it is also clocked from a gated leaf.
``count_poison`` is a register about 30 um from the extra group at the
status register.

The flag is the scan flop of that group, on the clock leaf
``clknet_leaf_54_core_clk`` with registers of ``access_address``,
``access_data`` and ``access_pending`` and with registers of replay control. In the A0 database this leaf is driven from the ``core_clk`` port
through clock buffers and no clock gate, since the register block is not
gated (section 7.4), so the flag takes every ``core_clk`` edge, with the
register port idle and in reset alike. The ASAP7 scan flop has no reset pin,
and no register of the block has one (section 7.2). The flag is cleared
through its D input like its neighbours. Its next state is gated by the top's
registered core reset level, which the A0 database drives through buffers
from ``core_rst_q`` and which also feeds the D input of
``u_regs.core_running``. It is 0 throughout a core reset. The RTL patch codes
the flag with the same synchronous reset.

In the A0 netlist the reserved bit has neither a tie cell nor a register
removed as constant. ``read_hold[1]`` and ``reg_rdata[1]`` are live
registers, because bit 1 also carries CORRECT_EN, QUIET[1], STALL_TIMEOUT[1]
and bit 1 of every counter, and the read multiplexer of bit 1 simply has no
term for the STATUS address. Synthesis builds that multiplexer as a product
of sums, with the configuration registers' terms in different gates, so no
single net collects them. The flag's term therefore joins at the D input of
``read_hold[1]``, through an AO22 that passes the A0 input, or a 1 when an
access of STATUS is performed with the flag set. The term takes the core
reset level as well as the access strobe, because ``read_hold`` loads only
outside reset (section 4.6).

11.3 Spare cells and nets
-------------------------

The slice's change uses the extra group at the Chien root counter. Its gates
are listed below with the lower-left corner of each cell, where dk is bit k of
``root_degree`` as the inverters that feed ``count_degree`` drive it
(``_03529_`` to ``_03532_``).

=====================  ====  ===============  ======================================
Spare                  Kind  Place, um        Function and inputs
=====================  ====  ===============  ======================================
``spare_18_ao22_0``    AO22  (176.15, 5.13)   d3 and (d2 or d1): A1 and B1 on d3, A2
                                              on d2, B2 on d1
``spare_18_nor2_0``    NOR2  (174.42, 5.13)   degree below 10: d4 and the AO22
``spare_18_inv_0``     INV   (175.50, 5.40)   degree of 10 or more
``spare_18_nor2_1``    NOR2  (174.58, 5.40)   next ``count_correct_en``: the QN of
                                              ``root_correct_en`` and the INV
=====================  ====  ===============  ======================================

The D input of ``u_chien.count_correct_en`` is cut from the inverter of
``root_correct_en`` (``_67480_``, which is left without a load) and joined
to ``spare_18_nor2_1``. The nets joined are d1 to d4 and the QN of
``root_correct_en``.

The top's change uses the extra group at the status register and groups 73
and 32, about 13 um and 15 um from it, as listed below.

=====================  ======  ================  ===================================
Spare                  Kind    Place, um         Function and inputs
=====================  ======  ================  ===================================
``spare_32_ao22_0``    AO22    (290.68, 197.37)  next ``read_hold[1]``: its A0 input
                                                 (``_17488_``) on A1 and A2, the
                                                 term on B1 and B2
``spare_75_inv_0``     INV     (243.81, 208.44)  ``count_poison``, from its QN
                                                 (``_13244_``)
``spare_75_nand2_0``   NAND2   (242.51, 208.44)  write strobe (``net11204``) and
                                                 STATUS select (``_17426_``)
``spare_75_nor2_0``    NOR2    (243.16, 208.44)  clear: the NAND2 and the QN of
                                                 ``access_data[1]`` (``_00492_``)
``spare_75_nor2_1``    NOR2    (243.49, 208.44)  hold: the flag's QN and the clear
``spare_75_ao22_0``    AO22    (244.78, 208.44)  next state: the core reset level
                                                 (``net13145``, 1 outside reset)
                                                 with the set and with the hold
``spare_75_flop_0``    SDFHx1  (245.27, 208.44)  the flag, clocked as placed from
                                                 ``clknet_leaf_54_core_clk``, SE on
                                                 the scan enable of its neighbours
                                                 (``net15762``), SI from the QN of
                                                 ``access_data[2]``
``spare_75_inv_1``     INV     (243.97, 208.44)  the flag, from its QN
``spare_75_nand2_1``   NAND2   (242.84, 208.44)  load of ``read_hold``: the access
                                                 pending level (``net8839``) and the
                                                 core reset level
``spare_73_nand2_0``   NAND2   (231.88, 207.09)  STATUS select and the flag
``spare_73_nor2_0``    NOR2    (232.52, 207.09)  the term: both NAND2s
=====================  ======  ================  ===================================

The D input of ``read_hold[1]`` is cut from ``_17488_`` and joined to
``spare_32_ao22_0``. That AO22 is taken first, from the group nearest
``read_hold[1]`` (15.1 um), because it lies on the bit's read path. The SI
input of ``count_bits[3]`` of replay control is cut from the QN of
``access_data[2]`` and joined to the flag's QN. The flag's flop then stands
between these two flops of its own clock leaf in top chain 2, which grows
from 1,893 to 1,894 flops, so the seven long chains of the top still differ
by one flop at most. Scan patterns load and unload the flag like any other
flop, and its gates are tested through it.

The ECO step traces every chain of each level back from its ``scan_out`` pin
and fails unless each holds its A0 count of flops plus the spare flops linked
into it. It writes the chain report of the A1 level from that trace, and
``make a1-scan-shift`` shifts through every chain of the A1 netlists against
it.

The step finds its spares, nets and scan neighbours by query, so the names
above change with each A0 build.

11.4 Timing of the changes
--------------------------

The ECO step of each level times its A1 database with the parasitics that it
extracted, with the functional constraints and ``scan_en`` free, setup at SS
and hold at FF, through every gate and scan hop of the change. The figures
below are those of run R25. The A0 figure into ``read_hold[1]`` comes from
the A0 top of the same run, timed the same way.

=============================================  =====  ======  ======
Path                                           Check  A0, ps  A1, ps
=============================================  =====  ======  ======
Slice, through every gate of the change        setup          305.5
Slice, through every gate of the change        hold           76.0
Top, into ``read_hold[1]``                     setup  102.4   14.5
Top, into ``read_hold[1]``                     hold           58.6
Top, through the term's NAND2 and NOR2         setup          117.2
Top, into the flag                             setup          214.4
Top, into the flag                             hold           53.9
Top, scan hop into the flag's SI               setup          510.7
Top, scan hop into the flag's SI               hold           33.3
Top, scan hop into ``count_bits[3]``           setup          508.6
Top, scan hop into ``count_bits[3]``           hold           34.0
=============================================  =====  ======  ======

The read term adds one AO22 and a wire of about 15 um to bit 1's read path,
which takes ``read_hold[1]`` from 102.4 ps to 14.5 ps. The worst setup and
hold of the A1 top are A0's within 0.1 ps (11.5 and 5.4 ps in the ECO
stage's report), and no
slew, capacitance or fanout limit is broken at either level.
