// =============================================================================
// dlx_replay.sv: slot table, NAK sender, stall timer and link state
// =============================================================================

module dlx_replay
  import dlx_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic                        link_enable,
  input  logic [15:0]                 quiet_cycles,
  input  logic [15:0]                 stall_timeout,

  input  logic [SLICES-1:0]           claim_valid,
  input  logic [SLOT_BITS-1:0]        claim_slot        [SLICES],
  input  logic [SLICES-1:0]           claim_window,
  input  logic [SLICES-1:0]           claim_window_next,
  output logic [SLICES-1:0]           claim_granted,

  input  logic [SLICES-1:0]           resolve_valid,
  input  logic [SLICES-1:0]           resolve_pass,
  input  logic [SLICES-1:0]           resolve_owner,
  input  logic [SLOT_BITS-1:0]        resolve_slot      [SLICES],
  input  logic [SLICES-1:0]           resolve_tag_ok,
  input  logic [SLOT_BITS-1:0]        resolve_tag_slot  [SLICES],
  input  logic [SLICES-1:0]           resolve_tag_window,
  input  logic [SLICES-1:0]           resolve_tag_window_next,
  input  logic [ERROR_COUNT_BITS-1:0] resolve_err_count [SLICES],

  input  logic                        release_ready,
  output logic                        release_fire,
  output logic                        release_poison,

  output logic [SEQ_BITS-1:0]         head,
  output logic                        lnk_up,
  output logic                        lnk_nak_valid,
  output logic [SEQ_BITS-1:0]         lnk_nak_seq,
  output logic [SEQ_BITS-1:0]         lnk_ack_seq,

  output logic [2:0]                  count_corrected,
  output logic [5:0]                  count_bits,
  output logic [2:0]                  count_failed,
  output logic [2:0]                  count_unident,
  output logic [2:0]                  count_discard,
  output logic                        count_nak,
  output logic                        count_poison,
  output logic                        count_released
);

  // ===========================================================================
  // Slot table
  // ===========================================================================

  typedef enum logic [1:0] {
    SLOT_FREE     = 2'd0,
    SLOT_CLAIMED  = 2'd1,
    SLOT_PRESENT  = 2'd2,
    SLOT_POISONED = 2'd3
  } slot_state_t;

  slot_state_t       slot_state    [WINDOW];
  logic [1:0]        slot_attempts [WINDOW];
  logic [WINDOW-1:0] slot_turned_away;
  logic [WINDOW-1:0] nak_pending;

  slot_state_t       next_state    [WINDOW];
  logic [1:0]        next_attempts [WINDOW];
  logic [WINDOW-1:0] next_turned_away;
  logic [WINDOW-1:0] next_nak;
  logic [SLICES-1:0] granted       [WINDOW];
  logic [WINDOW-1:0] done;
  logic [WINDOW-1:0] head_select;
  logic [WINDOW-1:0] nak_sent;

  logic              head_moved;
  logic              refuse;
  logic              refusal;
  logic              refusal_tried;
  logic              head_claimed;
  logic [SLICES-1:0] claim_in_window;
  logic [SLICES-1:0] tag_in_window;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      done[i]        = slot_state[i] == SLOT_PRESENT || slot_state[i] == SLOT_POISONED;
      head_select[i] = head[SLOT_BITS-1:0] == SLOT_BITS'(i);
    end
  end

  // ===========================================================================
  // Later arrivals
  // ===========================================================================

  // A fourth failure poisons a number only once a later number of the window
  // is present or poisoned, which proves that the number was sent. Otherwise
  // its count stays at three and it is refused again. The flag is one cycle
  // old, which can only delay a poison, because a later number leaves the
  // window after this one.
  logic [WINDOW-1:0] below_head;
  logic [WINDOW-1:0] done_below;
  logic [WINDOW-1:0] later_any;
  logic [WINDOW-1:0] later_below;
  logic [WINDOW-1:0] later_done;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      below_head[i] = SLOT_BITS'(i) < head[SLOT_BITS-1:0];
    end
    done_below = done & below_head;

    later_any[WINDOW-1]   = 1'b0;
    later_below[WINDOW-1] = 1'b0;
    for (int i = WINDOW - 2; i >= 0; i--) begin
      later_any[i]   = later_any[i+1] || done[i+1];
      later_below[i] = later_below[i+1] || done_below[i+1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      later_done <= '0;
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        later_done[i] <= below_head[i] ? later_below[i] : later_any[i] || |done_below;
      end
    end
  end

  // Descriptors were built against the head of the cycle before, so pick the
  // window bit that matches a head moved on by a release in that cycle.
  assign claim_in_window = head_moved ? claim_window_next : claim_window;
  assign tag_in_window   = head_moved ? resolve_tag_window_next : resolve_tag_window;

  // ===========================================================================
  // Slot update
  // ===========================================================================

  // Events of one cycle take effect in slice order, then the stall refusal,
  // then the release of head. Each slot runs the sequence on its own copy,
  // so the depth does not grow with the table.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      slot_state_t state;
      logic [1:0]  attempts;
      logic        turned_away;
      logic        nak;
      logic        charge;

      state       = slot_state[i];
      attempts    = slot_attempts[i];
      turned_away = slot_turned_away[i];
      nak         = nak_pending[i] && !nak_sent[i];
      granted[i]  = '0;

      for (int k = 0; k < SLICES; k++) begin
        // Claim
        if (claim_valid[k] && claim_in_window[k] && claim_slot[k] == SLOT_BITS'(i)) begin
          if (state == SLOT_FREE) begin
            state         = SLOT_CLAIMED;
            granted[i][k] = 1'b1;
          end else if (state == SLOT_CLAIMED) begin
            turned_away   = 1'b1;
          end
        end

        // Resolve of own claim
        if (resolve_valid[k] && resolve_owner[k] && resolve_slot[k] == SLOT_BITS'(i)) begin
          if (resolve_pass[k]) begin
            state       = SLOT_PRESENT;
            turned_away = 1'b0;
          end else begin
            state       = SLOT_FREE;
            nak         = nak || turned_away;
            turned_away = 1'b0;
          end
        end

        // Failure charged through the tag
        charge = resolve_valid[k] && !resolve_pass[k] && resolve_tag_ok[k]
                 && tag_in_window[k] && resolve_tag_slot[k] == SLOT_BITS'(i);
        if (charge && state == SLOT_FREE) begin
          if (attempts != 2'd3) begin
            attempts = attempts + 2'd1;
            nak      = 1'b1;
          end else if (later_done[i]) begin
            state    = SLOT_POISONED;
          end else begin
            nak      = 1'b1;
          end
        end
      end

      // Stall refusal of head
      if (refusal && !head_moved && head_select[i] && state == SLOT_FREE) begin
        if (attempts != 2'd3) begin
          attempts = attempts + 2'd1;
          nak      = 1'b1;
        end else if (later_done[i]) begin
          state    = SLOT_POISONED;
        end else begin
          nak      = 1'b1;
        end
      end

      // Release of head
      if (release_fire && head_select[i]) begin
        state       = SLOT_FREE;
        attempts    = 2'd0;
        turned_away = 1'b0;
        nak         = 1'b0;
      end

      next_state[i]       = state;
      next_attempts[i]    = attempts;
      next_turned_away[i] = turned_away;
      next_nak[i]         = nak;
    end
  end

  // A refusal that finds head claimed waits for that claim to resolve. It
  // applies once the slot is free again and is dropped if the frame was
  // good, so copies that keep failing unidentified in step with the timer
  // cannot hold head for ever. A refusal tried in the cycle before is still
  // waiting exactly when head's slot is now claimed.
  always_comb begin
    head_claimed = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (head_select[i] && slot_state[i] == SLOT_CLAIMED) begin
        head_claimed = 1'b1;
      end
    end
  end

  assign refusal = refuse || (refusal_tried && head_claimed);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      refusal_tried <= 1'b0;
    end else begin
      refusal_tried <= refusal && !head_moved;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW; i++) begin
        slot_state[i]    <= SLOT_FREE;
        slot_attempts[i] <= 2'd0;
      end
      slot_turned_away <= '0;
      nak_pending      <= '0;
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        slot_state[i]    <= next_state[i];
        slot_attempts[i] <= next_attempts[i];
      end
      slot_turned_away <= next_turned_away;
      nak_pending      <= next_nak;
    end
  end

  // Claim results
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      claim_granted <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < WINDOW; i++) begin
          hit = hit || granted[i][k];
        end
        claim_granted[k] <= hit;
      end
    end
  end

  // ===========================================================================
  // Release and acknowledge
  // ===========================================================================

  logic head_done;
  logic head_poisoned;

  always_comb begin
    head_done     = 1'b0;
    head_poisoned = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (head_select[i]) begin
        head_done     = done[i];
        head_poisoned = slot_state[i] == SLOT_POISONED;
      end
    end
  end

  assign release_fire   = lnk_up && release_ready && head_done;
  assign release_poison = head_poisoned;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_moved  <= 1'b0;
      lnk_ack_seq <= 8'hFF;
    end else begin
      head_moved <= release_fire;
      if (release_fire) begin
        head        <= head + 1'b1;
        lnk_ack_seq <= head;
      end
    end
  end

  // ===========================================================================
  // NAK sender
  // ===========================================================================

  logic [WINDOW-1:0]    candidates;
  logic [WINDOW-1:0]    upper_mask;
  logic [WINDOW-1:0]    upper_pending;
  logic                 upper_any;
  logic [WINDOW-1:0]    search;
  logic [WINDOW-1:0]    seen;
  logic [SLOT_BITS-1:0] nak_slot;
  logic                 nak_any;
  logic [SEQ_BITS-1:0]  nak_number;

  // Nearest head in window order: slots from head upwards first, then the
  // slots below head, which hold the later numbers of the window. A number
  // that has arrived since its NAK was queued is held back until release
  // clears it, so that no NAK leaves for a number being acknowledged.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upper_mask <= '1;
    end else if (release_fire) begin
      for (int i = 0; i < WINDOW; i++) begin
        upper_mask[i] <= SLOT_BITS'(i) >= head[SLOT_BITS-1:0] + 1'b1;
      end
    end
  end

  always_comb begin
    candidates    = nak_pending & ~done;
    upper_pending = candidates & upper_mask;
    upper_any     = |upper_pending;
    search        = upper_any ? upper_pending : candidates;
    nak_any       = |candidates;
  end

  always_comb begin
    seen     = '0;
    nak_sent = '0;
    nak_slot = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (i > 0) begin
        seen[i] = seen[i-1] || search[i-1];
      end
      nak_sent[i] = search[i] && !seen[i];
      if (nak_sent[i]) begin
        nak_slot = SLOT_BITS'(i);
      end
    end
    nak_number = {head[SEQ_BITS-1:SLOT_BITS] + {1'b0, !upper_any}, nak_slot};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lnk_nak_valid <= 1'b0;
      lnk_nak_seq   <= '0;
    end else begin
      lnk_nak_valid <= nak_any;
      if (nak_any) begin
        lnk_nak_seq <= nak_number;
      end
    end
  end

  // ===========================================================================
  // Head stall timer
  // ===========================================================================

  logic        stall_running;
  logic        head_nak_sent;
  logic [15:0] stall_count;

  // Runs only while a later number of the window has arrived, which proves
  // that head was sent.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_running <= 1'b0;
      head_nak_sent <= 1'b0;
    end else begin
      stall_running <= lnk_up && !head_done && |(done & ~head_select);
      head_nak_sent <= |(nak_sent & head_select);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_count <= '0;
      refuse      <= 1'b0;
    end else if (!stall_running || head_nak_sent || head_moved || refuse) begin
      stall_count <= '0;
      refuse      <= 1'b0;
    end else begin
      stall_count <= stall_count + 16'd1;
      refuse      <= stall_count + 16'd1 >= stall_timeout;
    end
  end

  // ===========================================================================
  // Link state
  // ===========================================================================

  logic [15:0] quiet_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lnk_up      <= 1'b0;
      quiet_count <= '0;
    end else if (link_enable && !lnk_up) begin
      if (quiet_count >= quiet_cycles) begin
        lnk_up <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Counter events
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_corrected <= '0;
      count_bits      <= '0;
      count_failed    <= '0;
      count_unident   <= '0;
      count_discard   <= '0;
      count_nak       <= 1'b0;
      count_poison    <= 1'b0;
      count_released  <= 1'b0;
    end else begin
      logic [2:0] corrected;
      logic [5:0] bits;
      logic [2:0] failed;
      logic [2:0] unident;
      logic [2:0] discard;
      corrected = '0;
      bits      = '0;
      failed    = '0;
      unident   = '0;
      discard   = '0;
      for (int k = 0; k < SLICES; k++) begin
        if (resolve_valid[k] && resolve_pass[k]) begin
          bits = bits + 6'(resolve_err_count[k]);
          if (resolve_err_count[k] != '0) begin
            corrected = corrected + 3'd1;
          end
        end
        if (resolve_valid[k] && !resolve_pass[k]) begin
          failed = failed + 3'd1;
          if (!resolve_tag_ok[k]) begin
            unident = unident + 3'd1;
          end
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < WINDOW; i++) begin
          hit = hit || granted[i][k];
        end
        if (claim_valid[k] && !hit) begin
          discard = discard + 3'd1;
        end
      end
      count_corrected <= corrected;
      count_bits      <= bits;
      count_failed    <= failed;
      count_unident   <= unident;
      count_discard   <= discard;
      count_nak       <= nak_any;
      count_poison    <= release_fire && head_poisoned;
      count_released  <= release_fire;
    end
  end

endmodule
