==========================
Walleyen-DLX Design Review
==========================

The plan was reviewed against the requirements before design work began, and
a second review of the same plan followed. Each fault that a review could show
with a concrete case was fixed in the plan or kept with a reason. Later changes
to the architecture are reviewed the same way and add rows to this table, as
do faults that the protocol models find. Section numbers refer to the
Walleyen-DLX Specification. Testbench runs are named as the testbench names
them.


1 Findings
==========

The findings are listed below with the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Rows 1 to 8 come from
the first review, rows 9 to 14 from the second, and row 15 from the message
model.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Frames reach a slice 16 cycles apart and become ready in the same
       Berlekamp-Massey phase, while the two contexts held opposite phases.
       The second frame waits a cycle, the Chien pass is busy every cycle and
       never recovers it, and every later frame takes 45 cycles against the
       limit of 44.
     - High
     - A context may start in either phase, because its first discrepancy
       (S1) comes from the syndrome stage. The pipeline after the pass is
       held to 4 cycles. The built slice gives WORDS + 25 or WORDS + 26
       cycles against the limit of WORDS + 28 (section 3.2).
     - ``workload`` run, which bounds every frame's time from its last beat
       to its line's last beat. Slice simulation at each width (section 3.2).
   * - 2
     - With ready captured only in a pin flop, the drain either loses the
       beat offered in the cycle when ready falls, or waits a cycle for ready
       and sends every other cycle, which gives 8 cycles per frame against the
       goal of 4.0. Both streams have the fault.
     - High
     - Each ready input also enables its stream's output register in the same
       cycle (about 300 ps for a fanout of about 160), with a skid register
       behind the output stage (section 4.5).
     - ``backpressure`` run, with ready toggling every cycle and at random.
       ``workload`` run for 4.0 cycles per frame. Timing of the
       ready-to-enable paths at each layout stage.
   * - 3
     - Two bit errors in the header make the sequence check report a double
       error, so a frame that BCH corrects is dropped on every attempt with no
       NAK and ``head`` stops. Three errors miscorrect the number into another
       slot, whose claim is never freed.
     - High
     - No frame is dropped for its header. The slot is claimed at write-back
       by the BCH-decoded number, the header check only names a failed frame
       for its NAK, and a head stall timer refuses a ``head`` that never
       arrives (sections 2.3 and 5.2 to 5.4).
     - ``errors`` run, with header bit errors in correctable frames,
       miscorrected tags on failed frames, and unidentified failures of
       ``head`` repeated until it is poisoned. Both protocol models.
   * - 4
     - ``head`` is 100 with frames 100 to 163 unacknowledged when a core reset
       alone returns ``head`` to 0. The transmitter's replays of 100 to 163
       fall outside the window, and with 64 frames outstanding it sends
       nothing new.
     - High
     - A core reset is a link restart. ``lnk_up`` is low through the reset and
       a quiet time longer than the round trip, beats are dropped while it is
       low, and the transmitter restarts at 0 when it rises (section 5.9).
     - ``core_reset`` run, with the core reset alone in mid-traffic, twice,
       the transmitter restarting on ``lnk_up`` and a frame in the first
       allowed cycle. The message model includes the restart.
   * - 5
     - During reset ``in_wake`` is 0 and the slice's busy state is unknown, so
       the root gate passes no edge and no slice flop is reset. ``out_valid``
       can then be unknown or high after reset, and a phantom word can resolve
       a slot.
     - High
     - Every clock gate's enable includes its domain's registered reset, and
       the core reset is held long enough to pass the synchronizer, the reset
       registers and the gates (sections 7.2 and 7.4).
     - ``xcheck`` run, a four-state simulation in which no control output may
       be unknown once reset has acted.
   * - 6
     - A frame with more than ten errors on every attempt arrives with its
       slot-valid and line-valid bits flipped. Released as received, it sends
       two garbage commands and no line, so the poison never reaches memory
       and later lines pair with the wrong commands.
     - High
     - A poisoned slot always sends its line, poisoned in every codeword, and
       exactly one poison marker command in place of its slots (sections 2.5
       and 5.5).
     - ``errors`` run, which fails one number four times and checks the
       poisoned line, the single marker and the pairing of the streams
       afterwards.
   * - 7
     - The locked cell limit of 116,000 per slice lets a 150,000-cell
       synthesis pass the size check, although a single level cannot be
       signed off above about 110,000 cells.
     - Medium
     - No change to the locked value, which is a ceiling against the swing
       that synthesis settings alone cause. The decode width is set at the
       first synthesis to come nearest the planned slice size. The slice came
       to 30,066 cells at 64 bits and 34,042 at 80, so W is 80 and the
       planned size is corrected to about 34,000 (section 3.1). Each level
       stays well under 110,000 cells.
     - First synthesis at 64 and at 80 bits, with the cell count of each
       level recorded in the run records.
   * - 8
     - About 4,000 staging flops and the port flops come to about 1,960 um2 of
       cells, 72% of a 12 x 226 um west strip before repeaters and hold
       buffers.
     - Low
     - The west strip is 20 um wide, and the die follows from the slice size
       and the 1.6:1 aspect. That puts the strip at about 46% in the W = 80
       trial (section 9.1).
     - The floorplan check of the dispatcher region at the first placement,
       recorded in the run records.
   * - 9
     - With all frames up to 9 released and the link idle, slot 10 is never
       filled. The stall timer refuses 10 four times, a poisoned line and
       marker are sent, 10 is acknowledged and ``head`` moves on, again and
       again. The real frame 10 sent later falls outside the window and its
       write is lost.
     - High
     - Fixed by the specification's rule. The timer runs only while a later
       number in the window is present or poisoned, which proves that
       ``head`` was sent, and restarts at each NAK of ``head`` (section 5.4).
     - ``idle`` run, with an idle link across several stall time-outs.
       Nothing is released or NAKed in the gap, and no frame is lost.
   * - 10
     - ``head`` has failed three times when its good third replay claims the
       slot. The timer expires before the replay's last word, refuses
       ``head`` a fourth time and poisons it, and the slot is released. The
       replay then marks the slot present, where it now stands for ``head`` +
       64, and the old data is later sent under that number.
     - High
     - Fixed by the specification's rule. A failure or refusal is charged only
       to a FREE slot inside the window, after the failed frame's claim is
       released, and a frame claims only a FREE slot (sections 5.2 to 5.4).
     - ``poison_race`` run, with the stall timer expiring while a good third
       replay holds the slot, and a good copy reaching a poisoned slot.
   * - 11
     - QUIET resets to 512 cycles, the round trip is 800 and firmware has set
       1,000. A short core reset restores 512, ``lnk_up`` rises too early,
       and an old frame 5 still in flight fills slot 5, so the new frame 5 is
       discarded as a duplicate.
     - High
     - Fixed by the specification's rule. After a core reset ``lnk_up`` stays
       low until firmware sets LINK_EN, which it does after writing QUIET.
       The quiet count starts then (section 5.9).
     - ``quiet_restart`` run, with old frames arriving for longer than the
       reset value of QUIET and the link enabled by firmware.
   * - 12
     - With ``lnk_ack_seq`` reset to 0, the transmitter takes frame 0 as
       acknowledged and drops its copy. If frame 0 fails, its NAK cannot be
       served and 0 is eventually poisoned.
     - Medium
     - Fixed by the specification's rule. ``lnk_ack_seq`` resets to 255,
       which the transmitter reads as nothing acknowledged (sections 5.6 and
       5.9).
     - ``quiet_restart`` run, with the first frame after the restart failing
       and recovered by a replay.
   * - 13
     - Frame 4 has more than ten errors, one in the lowest sequence bit, and
       claims slot 5. Good frame 5 finds the slot claimed and is discarded.
       Frame 4 then fails and only 4 is NAKed, so release stalls at 5 until
       the stall timer, which charges 5 with a failure it never had.
     - Medium
     - Fixed by the specification's rule. A claim that turns a frame away
       marks its slot, and if the claiming frame fails, the claimed number is
       NAKed as well, without raising its attempt count (section 5.3).
     - ``neighbour`` run, with a failed frame whose number decodes to its
       good neighbour's.
   * - 14
     - The ``lnk_*`` outputs leave 677.9 - 370 - 20 = 288 ps from the clock
       port for insertion, clock-to-output and the output buffer. Balancing
       the top's tree against gated slice leaves at 350 ps needs at least 230
       ps of insertion at the top, and the outputs miss by 32 ps. This shows
       only after the slices are hardened.
     - High
     - Port budgets count from the mean arrival at the top's registers, and
       sign-off holds every port register within 33.9 ps of it, so the link
       outputs have 288 ps after that mean and the planned early branch was
       removed (it broke the port register spread). The absolute insertion
       limits had counted that budget from the clock port. They are replaced
       by what timing needs (specification, section 8.3): skew within 120 ps
       at every corner, port registers within 33.9 ps of the mean, and the
       52.2 ps that leaves for the four slices' leaves, of which 35 ps is the
       slice's own tree and 17.2 ps the match of the slice pins. Insertion
       delay is published for chip integration and not limited.
     - Clock tree check at every corner on the R12 layouts, run R14: skew
       104.9, 82.4 and 74.9 ps at SS, TT and FF, port registers 19.9 ps
       before to 16.6 ps after the mean at SS, one slice's leaves within
       32.3 ps and the slice pins 12.7 ps apart. The check fails on a
       planted slow clock leaf in the slice. Flat timing check (``lnk_*``
       outputs met at SS and FF) and the top's sign-off clocks and slack
       checks, run R12.
   * - 15
     - Frame 0 is sent and replayed, and both copies fail with headers that
       read 1. At full size, four such failures charge number 1, which was
       never sent, and poison it. The stall timer then poisons 0, both are
       released and acknowledged, and the real frame 1 is discarded as
       outside the window.
     - High
     - Fixed in replay control. A fourth failure poisons a number only if a
       later number in the window is present or poisoned. Otherwise the count
       stays at 3 and the number is NAKed again (section 5.3).
     - The message model. ``errors`` run.


2 Revision A1
=============

Section 11 of the specification, which plans revision A1, was reviewed in the
same way, against the requirements alone. Its findings are listed below,
numbered on from section 1, with the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. ECO runs named below
are the ECO steps of both levels run on copies of the R12 databases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - A build from a clean checkout rebuilds A0, whose generated names, and
       so its placement, can differ from the released A0, and the ECO step
       then runs on the rebuild. Its layer comparison is made against that
       rebuild, so it passes although the layers below M1 differ from the
       released masks, and the spare places and figures of R12 no longer
       hold.
     - High
     - A1 is built on the released A0 database. The layers below M1 of each
       level's released GDS are recorded as the shape count and digest of
       every layer, and a rebuilt A0 and each A1 layout are compared with
       that record (section 11). No second A0 build was made to show that
       the flow repeats itself, so a rebuild that does not match the record
       is not a start for A1.
     - ``make a0-base-layers`` and ``make a1-base-layers``. The slice's rows
       come from its R12 GDS, and the top's rows are written from the
       released top GDS by ``make dlx_top-a0-base-layers-record``. In the
       ECO runs both A1 layouts and the A1 top on the A0 slice matched all
       15 layers, the top against rows written from its R12 GDS in the run's
       own folder. ``make base-layers-bad`` fails on one gate shape moved by
       one database unit.
   * - 17
     - The flag's spare flop is on no scan chain, so a capture leaves it
       unknown, faults on the flag's gates cannot be detected, and captures
       into ``read_hold[1]`` with STATUS selected must be masked. A die whose
       flag is stuck at 0 passes test.
     - Medium
     - The flop is linked in metal into top chain 3, between ``read_hold[1]``
       and ``read_hold[2]`` of its own clock leaf. Its SE takes their scan
       enable, its SI the QN of ``read_hold[1]``, and the SI of
       ``read_hold[2]`` takes the flag's QN. No cell is added, and the chain
       grows from 1,893 to 1,894 flops (section 11.3). On the released
       databases the step found those neighbours on chain 5 (runs R19 and
       R22), and on chain 3 of the top of run R23.
     - The ECO step's trace of every chain, which fails unless each holds its
       A0 count plus the linked spare, and its hold check of both new hops,
       22.9 and 31.7 ps at FF. ``make a1-scan-shift`` in the ECO runs: all 40
       chains shift, chain 3 with 1,894 flops, and the A0 chain report fails
       on chain 3. Shift timing in section 11.4.
   * - 18
     - ID reads 0x444C_5800 in A0 and in both A1 builds. On A0, POISONED
       reads 0 while CNT_POISON advances, and a write cannot probe the bit,
       so firmware that polls POISONED misses every poisoned line on an A0
       module, and the host cannot learn whether ten-error frames pass.
     - Medium
     - No revision field is added, because it would be a third change that
       needs the customer's agreement. The Walleyen-DLX Interface, section
       12, states that the revision cannot be told from this block's
       registers and must be learned outside it, and that CNT_POISON counts
       poisoned lines in every revision.
     - ``registers`` run, which reads ID. The counter checks of the
       ``errors`` and ``poison_race`` runs, which hold CNT_POISON to the
       poisoned lines seen on the line stream.
   * - 19
     - With ``A1_SLICE=a0`` the slice netlist is A0's, which keeps
       ``count_correct_en`` for a degree of 10 or more. Equivalence against
       the RTL with both patches then fails, and no sign-off is named for the
       revision that ships if the host vendor refuses the slice's change.
     - Low
     - ``make a1-rtl`` applies only the top's patch with ``A1_SLICE=a0`` and
       records the patches that it applied, and ``make a1-equiv`` then proves
       the top alone, with the slices compared at their pins. Section 11
       names the variant's build, proof and sign-off, the configuration
       ``dlx_top_a1_on_a0`` on a build folder of its own, and its layer
       comparison is that of the full A1 top.
     - ``make A1_SLICE=a0 a1-rtl a1 a1-equiv a1-scan-shift a1-base-layers``
       in the ECO runs: one patch applied, the top equivalent, 40 chains
       shifted, 15 layers matched. The variant is now built in a folder of
       its own (``make a1-on-a0``) and signed off as the configuration
       ``dlx_top_a1_on_a0``, with its equivalence, bench, planted faults,
       scan shift and layer comparison (run R22).
   * - 20
     - After a core reset in mid-traffic, firmware's first read of STATUS
       comes after a poisoned release, and returns POISONED at 1, while the
       reset table gave 0x00FF_0000 without condition.
     - Low
     - Walleyen-DLX Interface, section 12.1: POISONED reads 0 after a core
       reset unless a poisoned number was released after the reset ended. A
       read that is the first access after the reset returns 0x00FF_0000,
       because no number is released before LINK_EN is set again, and a
       later read also shows ``head``, ``lnk_ack_seq`` and ``lnk_up`` as
       they then stand.
     - A1 bench (``make a1-bench``, runs R19 and R20): the ``core_reset`` run
       reads STATUS as the first access after a core reset that follows a
       poisoned line.
   * - 21
     - A frame whose syndromes are all zero passes with no corrected bit,
       but the interface had CNT_BITS advance by 1 to 9 for each passing
       frame, so a check written from it fails on every clean frame.
     - Low
     - Walleyen-DLX Interface, section 12.2: CNT_BITS advances by L, 0 to 9,
       for each passing frame.
     - The counter checks of every run, which add each passing frame's
       corrected bits, clean frames included.
   * - 22
     - ``spare_74_inv_0`` gave B2 of ``spare_74_ao22_0`` a constant 1 only if
       its input tie is low, which the plan did not state, and a stuck-at-1
       fault on B2 could not be tested.
     - Low
     - B1 and B2 of ``spare_74_ao22_0`` both take ``_17510_``, and
       ``spare_74_inv_0`` stays unused, so the change uses 8 gates. The
       extra pin and the pair switching as one slow the configuration term
       of bit 1 by about 18 ps at SS against the ECO step with the constant
       (its AO332 driver 81.6 to 86.8 ps, the AO22 73.3 to 86.5 ps), which
       leaves 29.7 ps and makes it the worst path into ``read_hold[1]``
       (section 11.4).
     - ``make a1-equiv`` on the A1 top and the timing of section 11.4, ECO
       runs.
   * - 23
     - If the flag's clock leaf were gated on register-port activity, a
       ``count_poison`` pulse with the port idle would be lost and a core
       reset with the gate closed would leave the flag set. The spare flop
       has no reset pin, so an asynchronous reset in the patch would fail
       equivalence.
     - Low
     - None needed. In the A0 database the flag's leaf is driven from
       ``core_clk`` through clock buffers and no clock gate, and the flag is
       cleared through D by the top's registered core reset level, like
       every register of the block, none of which has a reset pin. The patch resets the flag
       synchronously. Both stand in section 11.2.
     - ``make a1-equiv`` on the A1 top and the ECO runs (R19). The A1
       bench's ``errors`` run reads POISONED after a poisoned release with
       no register request or acknowledge within 64 cycles either side of it
       (``make a1-bench``, runs R21 and R22), and fails on the A0 RTL and on the
       planted fault ``a1_poison_set_port_gated`` (``make a1-bench-faults``).
   * - 24
     - The flag follows ``count_poison``, not the drain's ``record_poison``.
       A record poisoned by anything but a release, or a counter control
       that gates ``count_poison``, would send a poisoned line that never
       sets POISONED.
     - Low
     - None needed. ``count_poison`` is registered from the release of a
       poisoned ``head`` with no enable or control in its way, that release
       latches ``record_poison``, the reorder buffer takes no other release
       until the drain has taken the record, and a line leaves poisoned only
       as such a record. Pulses and poisoned lines match one to one, except
       across a core reset, which clears the flag and CNT_POISON as well
       (section 11.2, and Walleyen-DLX Interface, section 12.1).
     - A1 bench (``make a1-bench``, runs R19 to R22): the ``errors`` and
       ``poison_race`` runs compare POISONED and CNT_POISON with the poisoned
       lines seen. Since R21 the ``errors`` run also holds a poisoned line at
       its first beat and reads POISONED set while that beat is offered
       (section 11.2), which fails on the A0 RTL and on the planted fault
       ``a1_poison_set_line_taken`` (``make a1-bench-faults``). The flag is
       set three cycles before the first beat is offered.


3 Faults found after release 1.2
================================

Four faults of the released RTL were found by working cases through it at
the ports after release 1.2. Each was mended at its cause, and each is
covered by a testbench test that fails on the RTL of release 1.2 and passes
on release 1.3. They are listed below, numbered on from section 2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - A read of QUIET is performed and ``core_rst_n`` falls before
       ``reg_ack`` rises. The ``reg_clk`` side sees the acknowledge and the
       running core two edges late, completes the access, and takes the
       read data after the reset cleared it: ``reg_rdata`` is 0, a value
       QUIET never holds. With a short reset the access can also be
       performed again and its read data rewritten as it is taken.
     - High
     - The core side's request synchronizer, acknowledge level and read
       data keep their state through a core reset, so an access performed
       before it is acknowledged with its own data and is not performed
       again (section 4.6). An access acknowledged within 6 ``reg_clk``
       cycles of the fall may have been cleared by the reset
       (Walleyen-DLX Interface, section 10.2).
     - ``core_reset`` run, second part: a read and a write in flight as
       ``core_rst_n`` falls, swept over the phase of the fall.
   * - 26
     - Copies of ``head`` that fail both the BCH decoding and the sequence
       check arrive in step with the stall timer, each holding slot
       ``head`` CLAIMED at the expiry. Every refusal is dropped, and
       ``head`` and the window behind it wait for as long as such copies
       come.
     - High
     - A refusal that meets a CLAIMED ``head`` waits for the claim to
       resolve. It applies once the slot is FREE and is dropped if the
       frame was good or ``head`` moved (section 5.4). The reference model
       and the write-back model follow the rule.
     - ``poison_race`` run, second part, and ``stall_step`` in ``make
       width32``: the copy period equal to the refusal period, and a good
       copy CLAIMED at an expiry. Model self-test.
   * - 27
     - At W = 32, frames arrive every eight cycles with their beats spread
       over the eight (cycles 0, 1, 2 and 7, or 0, 5, 6 and 7). When a
       frame's last beat comes late, its slice is still short of the word
       bound that assumes back-to-back beats when the fifth frame after it
       starts, all four slices count as busy, and CNT_DROP reads 4 of 24.
     - Medium
     - Without a slice that meets that bound, the lowest slice that has
       sent section 0 takes the frame, and each later beat is taken only
       once its section has been read out (Walleyen-DLX Interface,
       section 3). The width-80 proof shows that no beat is lost there.
     - ``gapped`` run in the width-32 bench (``make width32``), and ``make
       proof``.
   * - 28
     - In shift mode ``scan_en`` holds every clock gate open, and the RTL
       assertion that no frame-buffer macro clock edge comes without an
       access fires at the first edge, which stops every RTL simulation of
       shift mode.
     - Low
     - The assertion holds only with ``scan_en`` at 0 (section 7.4). The
       other assertions of the RTL hold through that shift phase.
     - ``idle`` run, second part: a shift phase with the assertions on, then
       both resets and normal traffic.
