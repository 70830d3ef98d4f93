// =============================================================================
// replay_refusal.sv: proof that a stall refusal of head sees a later number
// =============================================================================

// The stall timer runs only while a number after head is done, and a done
// number leaves that state only when it is released as head. So whenever the
// refusal finds head's slot free, later_done is set for head, and the branch
// that sends a NAK for a head with three replays and no later number is never
// taken. That branch is the one that coverage never reaches, and sign-off's
// mutant check cannot catch a change to it (survivor 18 of the top, run R12).
// The proof takes the reorder and replay as the top joins them, with the
// slices' outputs free within the output rules of the slice.
module replay_refusal
  import dlx_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,
  input  logic [SLICES-1:0]                       out_valid,
  input  logic [SLICES-1:0]                       out_first,
  input  logic [SLICES-1:0]                       out_last,
  input  logic [SLICES-1:0][DECODE_WIDTH-1:0]     out_data,
  input  logic [SLICES-1:0][TAG_BITS-1:0]         out_tag,
  input  logic [SLICES-1:0]                       out_fail,
  input  logic [SLICES-1:0][ERROR_COUNT_BITS-1:0] out_err_count,
  input  logic                                    link_enable,
  input  logic [15:0]                             quiet_cycles,
  input  logic [15:0]                             stall_timeout,
  input  logic                                    record_take
);

  // ===========================================================================
  // Reorder and replay as joined in the top
  // ===========================================================================

  logic [DECODE_WIDTH-1:0]     slice_data   [SLICES];
  logic [TAG_BITS-1:0]         slice_tag    [SLICES];
  logic [ERROR_COUNT_BITS-1:0] slice_errors [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_data[s]   = out_data[s];
    assign slice_tag[s]    = out_tag[s];
    assign slice_errors[s] = out_err_count[s];
  end

  logic [SEQ_BITS-1:0]         head;
  logic [SLICES-1:0]           claim_valid;
  logic [SLOT_BITS-1:0]        claim_slot        [SLICES];
  logic [SLICES-1:0]           claim_window;
  logic [SLICES-1:0]           claim_window_next;
  logic [SLICES-1:0]           claim_granted;
  logic [SLICES-1:0]           resolve_valid;
  logic [SLICES-1:0]           resolve_pass;
  logic [SLICES-1:0]           resolve_owner;
  logic [SLOT_BITS-1:0]        resolve_slot      [SLICES];
  logic [SLICES-1:0]           resolve_tag_ok;
  logic [SLOT_BITS-1:0]        resolve_tag_slot  [SLICES];
  logic [SLICES-1:0]           resolve_tag_window;
  logic [SLICES-1:0]           resolve_tag_window_next;
  logic [ERROR_COUNT_BITS-1:0] resolve_err_count [SLICES];
  logic                        release_ready;
  logic                        release_fire;
  logic                        release_poison;
  logic                        record_valid;
  logic [FRAME_BITS-1:0]       record_rows;
  logic                        record_poison;
  logic [SEQ_BITS-1:0]         record_number;
  logic                        lnk_up;
  logic                        lnk_nak_valid;
  logic [SEQ_BITS-1:0]         lnk_nak_seq;
  logic [SEQ_BITS-1:0]         lnk_ack_seq;
  logic [2:0]                  count_corrected;
  logic [5:0]                  count_bits;
  logic [2:0]                  count_failed;
  logic [2:0]                  count_unident;
  logic [2:0]                  count_discard;
  logic                        count_nak;
  logic                        count_poison;
  logic                        count_released;

  dlx_reorder u_reorder (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .out_valid               (out_valid),
    .out_first               (out_first),
    .out_last                (out_last),
    .out_data                (slice_data),
    .out_tag                 (slice_tag),
    .out_fail                (out_fail),
    .out_err_count           (slice_errors),
    .head                    (head),
    .claim_valid             (claim_valid),
    .claim_slot              (claim_slot),
    .claim_window            (claim_window),
    .claim_window_next       (claim_window_next),
    .claim_granted           (claim_granted),
    .resolve_valid           (resolve_valid),
    .resolve_pass            (resolve_pass),
    .resolve_owner           (resolve_owner),
    .resolve_slot            (resolve_slot),
    .resolve_tag_ok          (resolve_tag_ok),
    .resolve_tag_slot        (resolve_tag_slot),
    .resolve_tag_window      (resolve_tag_window),
    .resolve_tag_window_next (resolve_tag_window_next),
    .resolve_err_count       (resolve_err_count),
    .release_ready           (release_ready),
    .release_fire            (release_fire),
    .release_poison          (release_poison),
    .record_valid            (record_valid),
    .record_rows             (record_rows),
    .record_poison           (record_poison),
    .record_number           (record_number),
    .record_take             (record_take)
  );

  dlx_replay u_replay (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .link_enable             (link_enable),
    .quiet_cycles            (quiet_cycles),
    .stall_timeout           (stall_timeout),
    .claim_valid             (claim_valid),
    .claim_slot              (claim_slot),
    .claim_window            (claim_window),
    .claim_window_next       (claim_window_next),
    .claim_granted           (claim_granted),
    .resolve_valid           (resolve_valid),
    .resolve_pass            (resolve_pass),
    .resolve_owner           (resolve_owner),
    .resolve_slot            (resolve_slot),
    .resolve_tag_ok          (resolve_tag_ok),
    .resolve_tag_slot        (resolve_tag_slot),
    .resolve_tag_window      (resolve_tag_window),
    .resolve_tag_window_next (resolve_tag_window_next),
    .resolve_err_count       (resolve_err_count),
    .release_ready           (release_ready),
    .release_fire            (release_fire),
    .release_poison          (release_poison),
    .head                    (head),
    .lnk_up                  (lnk_up),
    .lnk_nak_valid           (lnk_nak_valid),
    .lnk_nak_seq             (lnk_nak_seq),
    .lnk_ack_seq             (lnk_ack_seq),
    .count_corrected         (count_corrected),
    .count_bits              (count_bits),
    .count_failed            (count_failed),
    .count_unident           (count_unident),
    .count_discard           (count_discard),
    .count_nak               (count_nak),
    .count_poison            (count_poison),
    .count_released          (count_released)
  );

  // ===========================================================================
  // Start from reset
  // ===========================================================================

  // A core reset holds for 16 cycles or more. A slice takes it one cycle
  // after the top, so its outputs are idle once the top leaves reset. Two
  // cycles of reset are enough for that here.
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic rst_n_q;
  logic rst_n_qq;

  always_ff @(posedge core_clk) begin
    started  <= 1'b1;
    rst_n_q  <= rst_n;
    rst_n_qq <= rst_n_q;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (rst_n_qq && !rst_n_q) begin
      assume (!rst_n);
    end
  end

  // ===========================================================================
  // Slice output rules
  // ===========================================================================

  // Each frame leaves a slice as WORDS words in consecutive cycles, with
  // out_first on the first word and out_last on the last
  logic [WORD_INDEX-1:0] position [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_rules
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        position[s] <= '0;
      end else if (out_valid[s]) begin
        position[s] <= (position[s] == WORD_INDEX'(WORDS - 1)) ? '0 : position[s] + 1'b1;
      end
    end

    always_comb begin
      if (rst_n) begin
        if (position[s] == '0) begin
          assume (out_valid[s] ? (out_first[s] && !out_last[s]) : (!out_first[s] && !out_last[s]));
        end else begin
          assume (out_valid[s] && !out_first[s] && out_last[s] == (position[s] == WORD_INDEX'(WORDS - 1)));
        end
      end
    end
  end

  // ===========================================================================
  // Stall refusal of head
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (reset_seen && u_replay.refusal && !u_replay.head_moved) begin
      assert (u_replay.later_done[head[SLOT_BITS-1:0]]);
    end
  end

  // Refusals are reached, also of a free head after three replays
  always_ff @(posedge core_clk) begin
    if (reset_seen && rst_n) begin
      cover (u_replay.refusal && !u_replay.head_moved);
      cover (u_replay.refusal && !u_replay.head_moved && u_replay.slot_state[head[SLOT_BITS-1:0]] == 2'd0
             && u_replay.slot_attempts[head[SLOT_BITS-1:0]] == 2'd3);
    end
  end

  // ===========================================================================
  // Claims and resolves
  // ===========================================================================

  // A slice holds the slot that its frame claimed from the grant until its
  // resolve, no two slices hold one slot, and an owner's resolve finds its
  // slot still claimed. These steps close the induction: a done slot other
  // than head can then only stay done.
  logic [SLICES-1:0] holding;

  for (genvar s = 0; s < SLICES; s++) begin : g_owner
    assign holding[s] = u_reorder.owner[s] && !u_reorder.status_first[s]
                        && (position[s] != '0 || u_reorder.status_last[s]);

    always_ff @(posedge core_clk) begin
      if (reset_seen && rst_n) begin
        if (u_reorder.status_first[s]) begin
          assert (position[s] == WORD_INDEX'(1));
        end
        if (claim_valid[s]) begin
          assert (position[s] == WORD_INDEX'(2) && claim_slot[s] == u_reorder.owner_slot[s] && !u_reorder.owner[s]);
        end
        if (claim_granted[s]) begin
          assert (position[s] == WORD_INDEX'(3) && u_replay.slot_state[u_reorder.owner_slot[s]] == 2'd1);
        end
        if (u_reorder.status_last[s]) begin
          assert (position[s] == '0);
        end
        if (resolve_valid[s]) begin
          assert (position[s] <= WORD_INDEX'(1));
        end
        if (holding[s]) begin
          assert (u_replay.slot_state[u_reorder.owner_slot[s]] == 2'd1);
        end
        if (resolve_valid[s] && resolve_owner[s]) begin
          assert (u_replay.slot_state[resolve_slot[s]] == 2'd1);
        end

        // Slots of two slices
        for (int t = 0; t < SLICES; t++) begin
          if (t != s) begin
            if (holding[s] && (holding[t] || claim_granted[t])) begin
              assert (u_reorder.owner_slot[s] != u_reorder.owner_slot[t]);
            end
            if (claim_granted[s] && claim_granted[t]) begin
              assert (u_reorder.owner_slot[s] != u_reorder.owner_slot[t]);
            end
            if (resolve_valid[s] && resolve_owner[s] && (holding[t] || claim_granted[t])) begin
              assert (resolve_slot[s] != u_reorder.owner_slot[t]);
            end
            if (resolve_valid[s] && resolve_owner[s] && resolve_valid[t] && resolve_owner[t]) begin
              assert (resolve_slot[s] != resolve_slot[t]);
            end
          end
        end
      end
    end
  end

endmodule
