======================
Walleyen-DLX Interface
======================

``dlx_top`` has five interfaces: the PCS input on the west edge, the memory
line and command streams on the east edge, the link-control outputs and the
register port on the north edge, and clocks, resets and scan on the south
edge. Every ``core_clk`` port is sampled or driven on the rising edge of
``core_clk``, and every ``reg_*`` port on the rising edge of ``reg_clk``. A
signal is asserted when it is 1, except the two active-low resets. The rules
that decide what the block releases and requests are in the Walleyen-DLX
Specification, section 5, and the port timing budgets in section 8 of it.


1 Top-level ports
=================

The ports of ``dlx_top`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 9 47

   * - Port
     - Dir.
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.475 GHz in ``func``, 200 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - Register-port clock, 100 MHz in ``func``, 200 MHz in ``shift``,
       asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register-port reset, active low
   * - ``pcs_valid``
     - in
     - 1
     - core
     - west
     - A beat is present
   * - ``pcs_sof``
     - in
     - 1
     - core
     - west
     - The beat is beat 0 of a frame
   * - ``pcs_data``
     - in
     - 256
     - core
     - west
     - Beat data
   * - ``mem_line_valid``
     - out
     - 1
     - core
     - east
     - A line beat is offered
   * - ``mem_line_last``
     - out
     - 1
     - core
     - east
     - The beat is beat 3 of a line
   * - ``mem_line_data``
     - out
     - 160
     - core
     - east
     - Two RS(10,8) codewords
   * - ``mem_line_ready``
     - in
     - 1
     - core
     - east
     - The memory side takes the line beat
   * - ``mem_cmd_valid``
     - out
     - 1
     - core
     - east
     - A command is offered
   * - ``mem_cmd_data``
     - out
     - 128
     - core
     - east
     - One command
   * - ``mem_cmd_ready``
     - in
     - 1
     - core
     - east
     - The memory side takes the command
   * - ``lnk_up``
     - out
     - 1
     - core
     - north
     - The receiver accepts frames
   * - ``lnk_nak_valid``
     - out
     - 1
     - core
     - north
     - A NAK is sent in this cycle (no ready)
   * - ``lnk_nak_seq``
     - out
     - 8
     - core
     - north
     - Sequence number of the NAK
   * - ``lnk_ack_seq``
     - out
     - 8
     - core
     - north
     - Last sequence number released
   * - ``reg_req``
     - in
     - 1
     - reg
     - north
     - Four-phase request
   * - ``reg_we``
     - in
     - 1
     - reg
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - north
     - Byte address, bits 1 to 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - north
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - north
     - Read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 40
     -
     - south
     - Scan chain inputs (section 9)
   * - ``scan_out``
     - out
     - 40
     -
     - south
     - Scan chain outputs, 0 in the RTL (section 9)

Every output is driven directly from a flop. Every input lands in a flop next
to its pin, except ``mem_line_ready`` and ``mem_cmd_ready``, which also enable
their stream's output register in the same cycle.


2 Frame format and codes
========================

2.1 Fields
----------

A frame is 1,024 bits, numbered 0 to 1023 in the order they are sent, and
arrives as four PCS beats (section 3). The fields are placed as shown below.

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
     - SEC-DED over bits 0 to 7 (section 2.4)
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

2.3 Decoding outcome
--------------------

The block decodes the frame extended with PAD = ceil(1024/W) x W - 1024 zero
bits after bit 1023, where W is the decode width (PAD is 16 at W = 80 and 0
at W = 64). Extended bit i has degree N'-1-i, where N' = 1024 + PAD, so the
error positions that the decoder can find are the frame bits and the pad. A frame
passes or fails by the rules below.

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
frame and no bit is changed. A passing frame is released with every error
corrected. A failed frame releases nothing and is handled by the replay rules
of the Walleyen-DLX Specification, section 5.

2.4 Sequence check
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
``seq`` holds the raw bits 0 to 7. The tag only names a failed frame for its
NAK, and the slot of a frame is chosen by its BCH-corrected number. A failed
frame claims by bits 0 to 7 of its word 0 with the bits flipped at the roots
found there, unflipped when CORRECT_EN is 0 or, with the slice change of
revision A1, when L is 10 or more. Without that change the number of a frame
with L > 10 is not specified, because its roots are those of the locator cut
to degree 10.


3 PCS input
===========

The PCS has no ready and the block never stalls it. A beat is present in each
cycle in which ``pcs_valid`` is 1. A frame is four beats, and beat b carries
frame bits 256b to 256b+255 (``pcs_data[j]`` is frame bit 256b+j). Beat 0 has
``pcs_sof`` set and beats 1 to 3 have it clear. The beats of a frame may be
separated by cycles without a beat. Frames may follow each other at one beat
per cycle.

The block handles beats as follows:

* A beat presented in a cycle in which ``lnk_up`` is 0 is dropped. Each such
  beat with ``pcs_sof`` set is counted in CNT_DOWN. Beats presented during a
  core reset are dropped and not counted.
* A beat presented in a cycle in which ``lnk_up`` is 1 is accepted, from the
  first such cycle on.
* A beat with ``pcs_sof`` set that arrives before the current frame is
  complete abandons that frame, which is counted in CNT_DROP. The new beat
  starts a new frame.
* A beat without ``pcs_sof`` that arrives outside a frame is ignored and not
  counted.
* A frame can be dropped for want of a slice, and is then counted in
  CNT_DROP. This never happens at the decode widths of 64 and 80. At W = 32
  and 48 it is decided beat by beat, as described below. Frames whose
  ``pcs_sof`` beats and last beats both come at least eight cycles apart are
  never dropped at W = 32.

Frames are never dropped for the content of their header.

At W = 32 and 48 each slice holds one frame, whose beat b fills section b of
its staging, and reads the frame out to its slice one word a cycle, word w
in cycle L + 1 + w. Here L is the cycle in which the frame's last beat is
presented, or one cycle later when the slice is still sending its previous
frame in cycle L + 1. Section b is read by words up to E(b) =
floor((256b + 255) / W), so a new frame's beat b may be written once the
slice's previous frame has reached word E(b). With L of the previous frame on
the slice, a slice accepts beat b presented in cycle P when P >= L + E(b),
and is idle when P >= L + WORDS. The figures are given below.

==========  =====  =================  ==========
Width       WORDS  E(0) to E(3)       F
==========  =====  =================  ==========
W = 32      32     7, 15, 23, 31      28
W = 48      22     5, 10, 15, 21      18
==========  =====  =================  ==========

A frame's beat 0 presented in cycle P goes to the lowest-numbered slice that
is idle or has P >= L + F, where F is the largest of E(b) - b, so that beats
that follow back to back find every section read. Without such a slice it
goes to the slice with P >= L + E(0) and the earliest L, the lowest-numbered
of equals. A slice whose last
frame is complete but not yet being sent takes no new frame. With no slice
left, the frame is dropped at beat 0. A later beat b of a frame that went to
a slice with P < L + E(b) is dropped with the rest of its frame, and the
frame is counted in CNT_DROP once.


4 Memory streams
================

4.1 Transfer rules
------------------

Both memory streams follow the same valid/ready rules:

* A beat transfers on a rising edge of ``core_clk`` at which valid and ready
  are both 1.
* Once valid is 1, valid and the data (and ``mem_line_last``) hold their
  values until the beat transfers. Only a core reset ends an offered beat
  without a transfer.
* Valid never waits for ready. Ready may change in any cycle and may depend
  on valid.
* Valid may be 0 between the beats of a line and between commands.
* Ready may stay 0 for any number of cycles, and no beat is lost or repeated.

At full rate the line stream is busy every cycle, so a cycle with ready at 0
costs throughput. Each ready input enables its stream's output register in
the same cycle, and a beat that the output register did not take is offered
again from a skid register, so ready can fall in any cycle without a beat
being lost or repeated.

4.2 Line beats and RS code
--------------------------

Each line is sent as eight RS(10,8) codewords over GF(2^8). The field is built
on ``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) with ``beta = x``, and bit k of a
symbol is the coefficient of beta^k. The generator is ``gr(x) = (x + 1)(x +
beta) = x^2 + (1 + beta) x + beta``. Codeword k (k = 0 to 7) takes the data
symbols ``D_i`` = line byte 8k+i for i = 0 to 7, and its polynomial is::

    D_0 x^9 + D_1 x^8 + ... + D_7 x^2 + P_1 x + P_0
    P_1 x + P_0 = (D_0 x^9 + ... + D_7 x^2) mod gr(x)

Symbols 0 to 7 of a codeword are D_0 to D_7, symbol 8 is P_1 and symbol 9 is
P_0. Bits 8s+7 to 8s of the 80-bit codeword hold symbol s. A line is 640 bits
and is sent as four 160-bit beats of two codewords each, laid out as shown
below.

===========  ========================  =========================  =================
Beat         ``mem_line_data[79:0]``   ``mem_line_data[159:80]``  ``mem_line_last``
===========  ========================  =========================  =================
0            Codeword 0                Codeword 1                 0
1            Codeword 2                Codeword 3                 0
2            Codeword 4                Codeword 5                 0
3            Codeword 6                Codeword 7                 1
===========  ========================  =========================  =================

A poisoned line has every data symbol set to zero, and the poison symbol 0xA5
is added (XOR) to both P_1 and P_0 of each codeword. Each poisoned codeword is
therefore eight zero symbols followed by 0xA5 and 0xA5.

A memory-side decoder forms ``S0 = r(1)`` and ``S1 = r(beta)`` from the
received codeword r. Because x + 1 divides every codeword, a poisoned codeword
gives S0 = 0xA5 + 0xA5 = 0 and S1 = 0xA5 (beta + 1) = 0xF2. A single-symbol
error of value e gives S0 = e, which is never zero. No single-symbol error
matches the poison, so a decoder that corrects one symbol always reports a
poisoned codeword as uncorrectable and never changes it.

This holds for the poison alone. If a poisoned codeword also takes one
single-symbol error in memory, 90 of the 2,550 possible errors (10 positions
and 255 values, counted exhaustively) make it look like a correctable single
error. The decoder then "corrects" it and the poison is lost. RS(10,8) has
distance 3 and cannot avoid this.


4.3 Commands
------------

Each beat of the command stream is one command. ``mem_cmd_data[m]`` is command
bit m, and command slot k of a frame is frame bits 18+128k to 145+128k, sent
unchanged. The opcode is command bits 7 to 0. Opcode 0xFF is reserved for the
poison marker, which the block sends in place of the command slots of a
poisoned frame. The marker has ``mem_cmd_data[7:0]`` = 0xFF,
``mem_cmd_data[15:8]`` = the poisoned sequence number and all other bits 0.
The block does not filter commands, so a valid slot of a good frame that
carries opcode 0xFF is passed unchanged.

4.4 Order
---------

Frames are sent in the order they are released, which is sequence order. For
each released frame the streams carry the following:

* A corrected frame sends its line on the line stream if its line valid bit is
  1, and its valid command slots on the command stream in slot order 0, 1, 2.
* A poisoned frame always sends one line with the poison mark and exactly one
  poison marker command.
* A corrected frame with no line and no valid slot sends nothing but is still
  released and acknowledged.

Each stream keeps this order on its own. The two streams are not aligned with
each other, and a frame's commands may leave before, during or after its line.


5 Link control
==============

5.1 Outputs
-----------

The link-control outputs go to the far transmitter. They behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - ``lnk_up``
     - 0 during a core reset and afterwards until CTRL.LINK_EN is set. It
       rises exactly QUIET + 1 ``core_clk`` cycles after the cycle in which
       LINK_EN reads 1, and stays 1 until the next core reset.
   * - ``lnk_nak_valid``
     - 1 in each cycle in which a NAK is sent, at most one per cycle, with no
       ready. No NAK is sent while ``lnk_up`` is 0.
   * - ``lnk_nak_seq``
     - The sequence number of the NAK while ``lnk_nak_valid`` is 1. It is 0
       from a core reset until the first NAK, and afterwards holds the last
       NAK's number while ``lnk_nak_valid`` is 0.
   * - ``lnk_ack_seq``
     - The last sequence number released, 255 after a core reset. It takes
       each released number in turn, so it follows ``head`` - 1 modulo 256 and
       moves backwards only at a core reset.

A NAK asks for one number. Pending NAKs are sent one per cycle, nearest
``head`` first, and each pending number is sent once however often it was
queued. A NAK queued again in the cycle in which its number is selected is
sent a second time. A NAK may be sent for a number whose good copy was turned
away by a failed frame, so a replay of a number that is then already present
is normal and is discarded. A failed frame whose header check miscorrects can
also draw a NAK for a number that the transmitter has not sent. ``lnk_ack_seq`` may show a number before the memory side has
accepted that frame's line and commands.

5.2 Far transmitter and link
----------------------------

The block relies on the far transmitter to keep the rules below, and a
testbench that models the transmitter must keep them too:

* At most 64 frames are sent and not yet acknowledged.
* A frame is replayed on a NAK of its number or on the transmitter's time-out,
  until ``lnk_ack_seq`` passes it. The time-out may replay any outstanding
  frame.
* A NAK for a number that is not outstanding is ignored.
* Acknowledges are cumulative, and ``lnk_ack_seq`` and ``lnk_nak_*`` are
  taken in the order the block drives them.
* When ``lnk_up`` rises, the transmitter restarts at sequence number 0 and
  treats ``lnk_ack_seq`` = 255 as nothing acknowledged. A frame may be sent in
  the first cycle in which ``lnk_up`` is 1.
* The transmitter's time-out and the stall timer (STALL_TIMEOUT) are longer
  than the link round trip, and the quiet time (QUIET) is at least the round
  trip.
* The one-way delay of the link plus the slice latency is less than 768
  ``core_clk`` cycles. A copy of number n that arrives later can find the
  window moved on by 256 - 64 = 192 numbers, which takes 768 cycles at a
  release every four cycles, and n back inside it, so it would be taken for
  a new frame.
* Opcode 0xFF is never sent in a valid command slot.


6 Register port
===============

6.1 Handshake
-------------

The register port uses a four-phase request and acknowledge on ``reg_clk``.
One access takes the following steps:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These inputs stay stable until the host sees ``reg_ack`` at
   1.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data for as long as ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it
   sees ``reg_ack`` at 0.

A write takes effect in the ``core_clk`` domain before ``reg_ack`` rises. A
read returns the register as it stood in one ``core_clk`` cycle between the
request and the rise of ``reg_ack``, and all 32 bits are taken in that cycle.
``reg_rdata`` is 0 whenever ``reg_ack`` is 0. During a write's acknowledge its
value is not specified. Write data bits outside a register's fields are
ignored, and those bits read 0.

6.2 Timing
----------

Inputs are sampled on the rising edge of ``reg_clk`` and outputs change after
it, within the 4 ns budgets of the specification. A request that is sampled at
1 crosses into the ``core_clk`` domain, is performed there, and its
acknowledge crosses back. When neither domain is in reset and no handshake
cut short by a register reset is pending, and at least 3 ``reg_clk`` cycles
have passed since ``reg_rst_n`` rose, ``reg_ack`` rises within 8
``reg_clk`` cycles of the first edge that samples ``reg_req`` at 1. It falls
within 8 ``reg_clk`` cycles of the first edge that samples ``reg_req`` at 0. A
testbench uses 8 cycles as its bound in both phases.


7 Register map
==============

7.1 Map
-------

All registers are 32 bits wide, live in the ``core_clk`` domain and are reset
by the core reset. They are listed below with their byte addresses. The access
types are RO (read only, writes ignored), RW (read and write), RW1S (read, a
write of 1 sets the bit and a write of 0 has no effect) and RWC (read, and any
write clears the whole register to 0 whatever the data).

=========  ================  ======  ===============  ==========================================
Address    Name              Access  Reset value      Content
=========  ================  ======  ===============  ==========================================
0x000      ID                RO      0x444C_5800      Block identity and revision
0x004      CTRL              RW      0x0000_0002      Link enable and correction enable
0x008      QUIET             RW      0x0000_0200      Quiet cycles before ``lnk_up`` (512)
0x00C      STALL_TIMEOUT     RW      0x0000_0400      Head stall timer cycles (1024)
0x010      STATUS            RO      0x00FF_0000      Link state, ``head`` and ``lnk_ack_seq``
0x020      CNT_FRAMES        RWC     0                Frames accepted by the dispatcher
0x024      CNT_CORRECTED     RWC     0                Frames passed with at least one corrected
                                                      bit
0x028      CNT_BITS          RWC     0                Corrected bits
0x02C      CNT_FAILED        RWC     0                Frames failed in a slice
0x030      CNT_UNIDENT       RWC     0                Failed frames whose tag check failed
0x034      CNT_DISCARD       RWC     0                Frames that could not claim a slot
0x038      CNT_DROP          RWC     0                Frames dropped at the dispatcher
0x03C      CNT_DOWN          RWC     0                Frames that arrived while ``lnk_up`` was 0
0x040      CNT_NAK           RWC     0                NAKs sent
0x044      CNT_POISON        RWC     0                Poisoned lines sent
0x048      CNT_RELEASED      RWC     0                Frames released
=========  ================  ======  ===============  ==========================================

Every other address is unmapped. It reads 0, ignores writes and is
acknowledged like a mapped address. Reserved bits read 0 and ignore writes.

7.2 Fields
----------

The fields of the registers other than the counters are given below.

==============  =====  =============  ======  ========  ============================================
Register        Bits   Field          Access  Reset     Meaning
==============  =====  =============  ======  ========  ============================================
ID              31:8   DEVICE         RO      0x444C58  Block identity ("DLX" in ASCII)
ID              7:0    REVISION       RO      0x00      Revision, 0x00 for A0
CTRL            0      LINK_EN        RW1S    0         Starts the quiet count that raises
                                                        ``lnk_up``. Cleared only by a core reset
CTRL            1      CORRECT_EN     RW      1         1 corrects frames. 0 detects only, and any
                                                        nonzero syndrome fails the frame
CTRL            31:2   reserved       RO      0
QUIET           15:0   QUIET          RW      512       Cycles from LINK_EN to ``lnk_up``
QUIET           31:16  reserved       RO      0
STALL_TIMEOUT   15:0   STALL_TIMEOUT  RW      1024      Cycles before the head stall timer expires
STALL_TIMEOUT   31:16  reserved       RO      0
STATUS          0      LNK_UP         RO      0         Value of ``lnk_up``
STATUS          1      POISONED       RW1C    0         Sticky poisoned-line flag of revision A1
                                                        (section 12.1). Reads 0 in A0
STATUS          7:2    reserved       RO      0
STATUS          15:8   HEAD           RO      0         Next sequence number to release
STATUS          23:16  ACK_SEQ        RO      255       Value of ``lnk_ack_seq``
STATUS          31:24  reserved       RO      0
==============  =====  =============  ======  ========  ============================================

A frame is decoded with CORRECT_EN as it stands WORDS + 1 or WORDS + 2
``core_clk`` cycles after the cycle of its last beat at ``pcs_*``, WORDS + 2
when its slice is still sending the previous frame then. A change of QUIET or STALL_TIMEOUT applies to a count
already running. The values are used as written, and firmware sets both longer
than the link round trip.

7.3 Counters
------------

Each counter is 32 bits, saturates at 2^32 - 1 and is cleared by any write. A
counter includes an event within 8 ``core_clk`` cycles of it, so a testbench
reads the counters once the traffic has drained. The events are listed below.
The slice counters (CNT_CORRECTED, CNT_BITS, CNT_FAILED, CNT_UNIDENT and
CNT_DISCARD) count every frame that leaves a slice, whether or not it claims a
slot.

================  ============================================================
Counter           Increments by
================  ============================================================
CNT_FRAMES        1 when the fourth beat of a frame that was given a slice is
                  captured. A frame dropped at the dispatcher is not counted
CNT_CORRECTED     1 for each frame that passes with at least one corrected bit
CNT_BITS          The corrected-bit count (1 to 10) of each frame that passes
CNT_FAILED        1 for each frame that fails in a slice. A stall refusal is
                  not counted
CNT_UNIDENT       1 for each failed frame whose tag check failed
CNT_DISCARD       1 for each frame that finds its number outside the window or
                  its slot not FREE
CNT_DROP          1 for each frame dropped at the dispatcher (section 3): at
                  its beat 0, at a later beat, or abandoned by a new
                  ``pcs_sof``. Stray beats without ``pcs_sof`` are not
                  counted
CNT_DOWN          1 for each beat with ``pcs_sof`` dropped while ``lnk_up`` is 0
CNT_NAK           1 for each cycle with ``lnk_nak_valid`` at 1
CNT_POISON        1 for each poisoned line released
CNT_RELEASED      1 for each frame released, poisoned frames included
================  ============================================================

Up to four slice events can fall in one cycle, so a counter may advance by up
to 4 (CNT_BITS by up to 40) in one cycle.


8 Slice ports
=============

8.1 Ports
---------

The ports of ``dlx_slice`` are listed below. All are on ``core_clk``, and W
is the decode width, 80 in this design.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir.
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronized reset
   * - ``scan_en``
     - in
     - 1
     - Test enable of every clock gate and scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, 0 in the RTL
   * - ``in_wake``
     - in
     - 1
     - Opens the root clock gate
   * - ``in_valid``
     - in
     - 1
     - A word is present
   * - ``in_first``
     - in
     - 1
     - The word is word 0 of a frame
   * - ``in_data``
     - in
     - W
     - Frame word (word bit j is extended frame bit wW+j)
   * - ``in_tag``
     - in
     - 9
     - ``{check_ok, seq[7:0]}``, valid with ``in_first``
   * - ``cfg_correct_en``
     - in
     - 1
     - CTRL.CORRECT_EN
   * - ``out_valid``
     - out
     - 1
     - A corrected word is present
   * - ``out_first``
     - out
     - 1
     - The word is word 0 of a frame
   * - ``out_last``
     - out
     - 1
     - The word is the last word of a frame
   * - ``out_data``
     - out
     - W
     - Corrected word, with the pad bits of the last word at 0
   * - ``out_tag``
     - out
     - 9
     - The frame's ``in_tag``, valid on every word
   * - ``out_fail``
     - out
     - 1
     - The frame failed, valid with ``out_last``
   * - ``out_err_count``
     - out
     - 4
     - Corrected bits (0 to 10) of a passing frame, 0 for a failed frame,
       valid with ``out_last``

8.2 Input rules
---------------

A frame is WORDS words in order, with ``in_first`` on word 0 and ``in_tag``
valid with it. Words of a frame may be separated by cycles with ``in_valid``
at 0. The first word of the next frame may follow the last word of the
previous one in the next cycle. The slice never refuses a word, and the
dispatcher never sends a partial frame. A new ``in_first`` in the middle of a
frame starts a new frame in the same buffer slot, and words outside a frame
are dropped. ``in_wake`` rises at least two cycles before ``in_first`` (three
from the dispatcher) and stays 1 while the slice has a frame assigned. The
slice samples ``cfg_correct_en`` with the last word of each frame.

8.3 Output rules
----------------

Each frame leaves as WORDS words in consecutive cycles, with ``out_first`` on
the first and ``out_last`` on the last, and frames leave in the order they
entered. There is no back-pressure. The last word leaves at most WORDS + 28
cycles after the last input word, for every frame. That is 41 at W = 80, 44 at
W = 64, 50 at W = 48 and 60 at W = 32 (Walleyen-DLX Specification, section
3.2). The words of a failed frame are sent in full. Their content is not
specified, except for bits 0 to 7 of word 0, by which the frame claims
(section 2.4). Those bits too are not specified for a frame with L > 10 on a
slice without the change of revision A1.


9 Scan ports
============

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz. Top chain k
runs from ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 7. Chain k of
``u_slice<s>`` runs from ``scan_in[8s+8+k]`` to ``scan_out[8s+8+k]``. In the
RTL ``scan_out`` is 0, and the chains exist only in the netlist after layout.
A chain may invert its data. In ``func`` mode ``scan_en`` is 0. The
functional outputs are not specified while ``scan_en`` is 1, and because the
chains hold flops of both clock domains, both resets must be applied after a
shift phase before the block is used again.


10 Resets at the ports
======================

10.1 During a reset
-------------------

Each reset is asserted asynchronously and must stay low for at least 16
``core_clk`` cycles (``core_rst_n``) or 8 ``reg_clk`` cycles (``reg_rst_n``),
with both clocks running. The outputs reach the values below within 6 cycles
of their clock after the reset pin falls. No port accepts a transfer while the
logic behind it is in reset.

===========================  ==================================  ===================================
Port                         During a core reset                 During a register reset
===========================  ==================================  ===================================
``pcs_*``                    Beats dropped, not counted          Unaffected
``mem_*_valid``              0                                   Unaffected
``mem_*_ready``              Ignored                             Unaffected
``lnk_up``                   0                                   Unaffected
``lnk_nak_valid``            0                                   Unaffected
``lnk_nak_seq``              0                                   Unaffected
``lnk_ack_seq``              255                                 Unaffected
``reg_req``                  Held, and acknowledged only for an  Must be held at 0 by the host
                             access performed before the reset
``reg_ack``                  0 for a waiting access, 1 for an    0
                             access performed before the reset
                             (section 10.2)
``reg_rdata``                0, or the data of an acknowledged   0
                             access
===========================  ==================================  ===================================

A core reset clears all core state, including the configuration, the counters
and LINK_EN, as the Walleyen-DLX Specification, section 7.3, describes. A
register reset clears only the handshake state of the ``reg_clk`` side.

10.2 After a reset
------------------

The logic leaves reset 3 to 6 cycles of its clock after the reset pin rises.
The first access after each reset behaves as follows:

* After a core reset, ``lnk_up`` stays 0 until LINK_EN is set, so no beat is
  accepted until then. A register access may start in the first ``reg_clk``
  cycle after ``core_rst_n`` rises. It is acknowledged once the core is out of
  reset, and reads the reset values.
* An access whose ``reg_ack`` rises within 6 ``reg_clk`` cycles after
  ``core_rst_n`` falls may have been performed before the reset, which then
  clears what it wrote. A later one waits and is performed after the reset,
  against the registers as they are after it. A read returns the register as
  it stood before the reset or its value after it (section 6.1). An access
  whose ``reg_ack`` has already risen is never performed again, even while
  ``reg_req`` is still 1. Firmware must not write CTRL with LINK_EN
  set while a core reset can begin, because such a write can land after the
  reset with QUIET at its reset value.
* After a register reset, ``reg_req`` may be raised in the first ``reg_clk``
  cycle after ``reg_rst_n`` rises. No access starts until 3 ``reg_clk``
  cycles after the reset ends, and then only once the core side has finished
  any handshake that the reset cut short. The access then completes normally.
  An access cut short by the reset may or may not have taken effect. A write
  that had already passed to the core completes, but its acknowledge is lost.


11 Meeting requests
====================

Where two requests meet on one address or resource, the outcome is as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A register write and a counter increment in the same cycle
     - The write wins and the counter reads 0 afterwards. The increment is
       lost.
   * - A register read and a counter increment in the same cycle
     - The order is free. The read returns the value before or after the
       increment.
   * - A release and a claim of the same slot
     - They cannot meet. A claim needs a FREE slot inside the window, and the
       number that reuses a released slot enters the window only in the next
       cycle.
   * - Two or more slices finishing in the same cycle
     - All take effect, applied in slice order 0 to 3. Of two claims of one
       number, the lower-numbered slice claims and the other frame is
       discarded and turns the slot away. Two failures charged to one number
       both count. Counters advance by the sum.
   * - A full NAK queue
     - It cannot occur, because each slot has one pending bit. A NAK of a
       number that is already pending is merged and sent once.
   * - A replay arriving while its number is released
     - The slot is PRESENT, or the number has left the window, so the replay
       writes nothing and is counted in CNT_DISCARD. If it failed, it is
       counted in CNT_FAILED and charged to no number.
   * - A stall refusal in the same cycle as a claim, resolve or charged
       failure of ``head``
     - The slice events apply first. The refusal applies if the slot is then
       FREE, so a charged failure and a refusal in one cycle both count. If
       the slot is then CLAIMED, nothing is charged and the refusal waits
       for that claim to resolve. It applies in the cycle in which the slot
       becomes FREE again, after that cycle's slice events, and is dropped
       if the slot becomes PRESENT. A refusal in a cycle in which ``head``
       moves is dropped.
   * - A NAK queued in the cycle in which its number is selected for sending
     - The NAK is sent and the number stays pending, so it is sent again.
   * - A register access during a core reset
     - An access whose ``reg_ack`` rises within 6 ``reg_clk`` cycles after
       ``core_rst_n`` falls may have been performed before the reset, which
       then clears what it wrote. A later one waits until the core is out of
       reset and completes against the reset state. An access already
       acknowledged is not performed again (section 10.2).
   * - A register access during a register reset
     - Not allowed. The host holds ``reg_req`` at 0. An access cut short by
       the reset may or may not take effect.
   * - The first access after a core reset
     - Completes normally and sees the reset values.
   * - The first access after a register reset
     - Starts no earlier than 3 ``reg_clk`` cycles after the reset ends, waits
       for any handshake the reset cut short, then completes normally.
   * - A PCS beat in the first cycle in which ``lnk_up`` is 1
     - Accepted.
   * - A write of CTRL with LINK_EN already set, or with bit 0 at 0
     - LINK_EN is unchanged and the quiet count is not restarted.
   * - A write of QUIET or STALL_TIMEOUT while its count runs
     - The new value applies to the count in progress. A value at or below
       the cycles already counted ends the count in the next cycle, so
       ``lnk_up`` rises or the stall timer expires at once.
   * - A write of CORRECT_EN while frames are in a slice
     - Each frame is decoded with the value that it was given (section
       7.2).
   * - A counter increment at 2^32 - 1
     - The counter stays at 2^32 - 1.


12 Revision A1
==============

Revision A1 changes the block in metal only and keeps every port, pin and
timing budget of A0. It adds the sticky poisoned-line flag POISONED to the
status register. Where the host vendor approves it, A1 also lowers the number
of bit errors that a frame may carry and still pass from ten to nine. That
change is built separately, so an A1 block may carry the flag with the
decoding of section 2.3. Every other rule of this document holds in A1.

ID reads 0x444C_5800 in A0 and in both builds of A1, so the revision cannot
be told from this block's registers, and firmware must learn it from outside
the block. It cannot be probed through POISONED either, because A0 reads bit
1 of STATUS as 0 and ignores writes to it, and so does an A1 block that has
sent no poisoned line since the flag was last cleared. CNT_POISON counts
poisoned lines in every revision, so firmware that must also run on A0 takes
poisoned lines from CNT_POISON.

The flag's register is on a top scan chain found on the A0 layout, chain 5
of release 1.1, chain 3 of release 1.2 and chain 2 of release 1.3 (run R25),
which holds one flop more in A1 than in A0 (Walleyen-DLX Specification,
section 11.3).

12.1 Poisoned-line flag
-----------------------

POISONED is bit 1 of STATUS and is RW1C: it reads as a status bit, a write of
STATUS with bit 1 at 1 clears it, and a write with bit 1 at 0 leaves it. The
other fields of STATUS stay read only, so a write changes nothing else, and
the reset value of STATUS is still 0x00FF_0000.

Every release of a poisoned number (Walleyen-DLX Specification, section 5.5)
sets POISONED, whether or not the register port is in use, at the same
``core_clk`` edge at which CNT_POISON counts it and before the first beat of
the poisoned line is offered on the line stream. Each poisoned line follows
exactly one such release, and each such release sends exactly one poisoned
line, so POISONED is set before every poisoned line and CNT_POISON counts the
poisoned lines. The flag then stays at 1 through later lines, good or
poisoned, until firmware clears it or a core reset. A read returns it with the
rest of STATUS as it stood in the access cycle (section 6.1). A read whose
``reg_req`` rises after the first beat of a poisoned line was offered
therefore returns 1, unless a clear came between.

A clearing write takes effect in its access cycle, before ``reg_ack`` rises.
Firmware reads STATUS and, if POISONED is 1, writes STATUS with bit 1 at 1.
A poisoned number released between that read and the write's access cycle is
cleared with the flag and shows only in CNT_POISON.

The flag lives in the ``core_clk`` domain and is reset by the core reset
alone. Each reset acts on it as listed below.

===========================  ====================================  ==========================================
Reset                        POISONED                              First read of STATUS after the reset
===========================  ====================================  ==========================================
Core reset alone             Cleared, whatever else happens in     POISONED reads 0 unless a poisoned number
                             the cycle                             was released after the reset ended. A
                                                                   read that is the first access after the
                                                                   reset returns 0x00FF_0000, because no
                                                                   number is released before LINK_EN is set
                                                                   again. A clearing write that waited
                                                                   through the reset finds the flag at 0
Register reset alone         Kept, and still set by poisoned       POISONED as it stands in the access
                             releases, since the core runs on      cycle: 1 if a poisoned number was released
                                                                   since the last clear or core reset
===========================  ====================================  ==========================================

A clearing write cut short by a register reset may or may not have cleared
the flag (section 10.2), so firmware reads STATUS again after such a reset.
Where two requests meet on the flag, the outcome is as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A poisoned release counted in the access cycle of a clearing write
     - The release wins and POISONED is 1 afterwards, so that no poisoned
       line goes unreported. The counters follow the opposite rule
       (section 11).
   * - A poisoned release counted in the access cycle of a read of STATUS
     - The read returns POISONED as it was before the release.
   * - A clearing write and a core reset
     - A write whose ``reg_ack`` rises within 6 ``reg_clk`` cycles after
       ``core_rst_n`` falls may have been performed before the reset. A
       later one waits and is performed after the reset, on a flag at 0
       (section 10.2).
   * - A clearing write of a flag at 0
     - No effect.

12.2 Decoding with nine errors
------------------------------

With the slice's change a frame passes or fails by the rules below, which
replace those of section 2.3. L is the degree of the error locator.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Condition
     - Result
     - Corrected bits
   * - All syndromes are zero
     - pass
     - 0
   * - L is at most 9 and exactly L roots lie at frame positions
       (extended bits 0 to 1023)
     - pass
     - L
   * - L is 10 or more
     - fail
     - none
   * - The number of roots at frame positions differs from L
     - fail
     - none

A frame with ten bit errors therefore fails, and no bit of it is changed. It
is counted in CNT_FAILED and handled like every failed frame by the rules of
the Walleyen-DLX Specification, section 5.3. A ten-error copy of a number in
the window with a passing sequence check thus draws a NAK and a replay, and
the fourth failure charged to the number poisons it once a later number is
PRESENT or POISONED. A frame with nine errors or fewer is corrected as in A0.
``out_err_count`` then ranges from 0 to 9, and CNT_BITS advances by L, 0 to
9, for each passing frame, so by up to 36 in one cycle.
