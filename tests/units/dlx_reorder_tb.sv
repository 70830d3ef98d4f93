// =============================================================================
// dlx_reorder_tb.sv: unit testbench of the reorder buffer
// =============================================================================

module dlx_reorder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dlx_pkg::*;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  localparam int  W               = DECODE_WIDTH;
  localparam int  EXT_BITS        = WORDS * W;
  localparam int  ROW_BITS        = FRAME_BITS / 2;
  localparam int  NUMBERS         = 1 << SEQ_BITS;
  localparam int  LOCKSTEP_ROUNDS = 32;
  localparam int  SKEWED_ROUNDS   = 32;
  localparam int  MAX_SKEW        = 3;
  localparam int  ROUND_TIMEOUT   = 200;
  localparam int  RESET_CYCLES    = 5;
  localparam int  FAILURE_PRINTS  = 20;
  localparam real PERIOD_NS       = 1.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                        core_clk;
  logic                        rst_n;

  logic [SLICES-1:0]           out_valid;
  logic [SLICES-1:0]           out_first;
  logic [SLICES-1:0]           out_last;
  logic [W-1:0]                out_data          [SLICES];
  logic [TAG_BITS-1:0]         out_tag           [SLICES];
  logic [SLICES-1:0]           out_fail;
  logic [ERROR_COUNT_BITS-1:0] out_err_count     [SLICES];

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

  logic                        record_valid;
  logic [FRAME_BITS-1:0]       record_rows;
  logic                        record_poison;
  logic [SEQ_BITS-1:0]         record_number;
  logic                        record_take;

  dlx_reorder dut (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .out_valid               (out_valid),
    .out_first               (out_first),
    .out_last                (out_last),
    .out_data                (out_data),
    .out_tag                 (out_tag),
    .out_fail                (out_fail),
    .out_err_count           (out_err_count),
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
    .release_poison          (1'b0),
    .record_valid            (record_valid),
    .record_rows             (record_rows),
    .record_poison           (record_poison),
    .record_number           (record_number),
    .record_take             (record_take)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int cycle;
  int failures;

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle += 1;
    end
  end

  function automatic void finish_run();
    if (failures == 0) begin
      $display("REORDER UNIT PASS");
      $finish;
    end else begin
      $fatal(1, "REORDER UNIT FAIL: %0d checks failed", failures);
    end
  endfunction

  function automatic void fail(string message);
    failures += 1;
    $display("REORDER UNIT FAIL cycle %0d: %s", cycle, message);
    if (failures >= FAILURE_PRINTS) begin
      finish_run();
    end
  endfunction

  // ===========================================================================
  // Slot table
  // ===========================================================================

  // A reduced replay control: every claim in the window is granted, every
  // frame passes, and head is released as soon as its slot holds a frame and
  // the reorder buffer is ready, as the top does with the link up.
  logic [WINDOW-1:0]   slot_claimed;
  logic [WINDOW-1:0]   slot_present;
  logic [SLICES-1:0]   table_granted;
  logic [SEQ_BITS-1:0] table_head;
  logic                head_moved;
  logic                head_present;

  assign release_fire = release_ready && head_present;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_claimed  <= '0;
      slot_present  <= '0;
      table_granted <= '0;
      table_head    <= '0;
      head_moved    <= 1'b0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        logic in_window;
        logic taken;

        // Claim
        in_window = head_moved ? claim_window_next[k] : claim_window[k];
        taken     = slot_claimed[claim_slot[k]] || slot_present[claim_slot[k]];
        table_granted[k] <= claim_valid[k] && in_window && !taken;
        if (claim_valid[k] && in_window && !taken) begin
          slot_claimed[claim_slot[k]] <= 1'b1;
        end

        // Resolve
        if (resolve_valid[k] && resolve_owner[k]) begin
          slot_claimed[resolve_slot[k]] <= 1'b0;
          slot_present[resolve_slot[k]] <= resolve_pass[k];
        end
      end

      // Release
      head_moved <= release_fire;
      if (release_fire) begin
        slot_present[table_head[SLOT_BITS-1:0]] <= 1'b0;
        table_head                              <= table_head + 1'b1;
      end
    end
  end

  // Inputs of the reorder buffer change on the falling edge, because some of
  // its flops are on gated clocks, and a value that the testbench drives on
  // the rising edge can reach them in that same edge in some simulators.
  always @(negedge core_clk) begin
    head          <= table_head;
    claim_granted <= table_granted;
    head_present  <= slot_present[table_head[SLOT_BITS-1:0]];
  end

  // ===========================================================================
  // Pending head rows
  // ===========================================================================

  // The rows waiting for the write port are internal, so they are read by
  // name. Head must not be released while one of its rows is still queued,
  // or the second release read returns the slot's old row. Each head is
  // reported once, so that the record checks below still get printed.
  logic head_row_pending;
  int   pending_row;
  int   pending_slice;
  int   hold_cycles;
  int   held_frames;
  logic held;
  logic reported;

  always_comb begin
    head_row_pending = 1'b0;
    pending_row      = 0;
    pending_slice    = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 2; r++) begin
        if (dut.row_pending[r][s] && dut.pending_slot[s][r] == head[SLOT_BITS-1:0]) begin
          head_row_pending = 1'b1;
          pending_row      = r;
          pending_slice    = s;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      hold_cycles <= 0;
      held_frames <= 0;
      held        <= 1'b0;
      reported    <= 1'b0;
    end else begin
      if (head_present && head_row_pending) begin
        hold_cycles <= hold_cycles + 1;
        held        <= 1'b1;
      end
      if (release_ready && head_row_pending && !reported) begin
        fail($sformatf("release_ready high while row %0d of head %0d waits in slice %0d for the write port",
                       pending_row, head, pending_slice));
        reported <= 1'b1;
      end
      if (release_fire) begin
        held_frames <= held_frames + int'(held);
        held        <= 1'b0;
        reported    <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================

  logic [FRAME_BITS-1:0] expected [NUMBERS];
  logic [SEQ_BITS-1:0]   next_number;
  int                    released;
  logic                  take_ready;

  assign record_take = record_valid && take_ready;

  always @(negedge core_clk) begin
    take_ready <= rst_n && $urandom_range(3) != 0;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      next_number <= '0;
      released    <= 0;
    end else begin
      if (record_take) begin
        if (record_number !== next_number) begin
          fail($sformatf("record %0d released where %0d was next", record_number, next_number));
        end
        if (record_poison !== 1'b0) begin
          fail($sformatf("record %0d is poisoned", record_number));
        end
        for (int r = 0; r < 2; r++) begin
          if (record_rows[ROW_BITS*r +: ROW_BITS] !== expected[record_number][ROW_BITS*r +: ROW_BITS]) begin
            fail($sformatf("row %0d of record %0d differs from its frame", r, record_number));
          end
        end
        next_number <= next_number + 1'b1;
        released    <= released + 1;
      end
    end
  end

  // ===========================================================================
  // Slice words
  // ===========================================================================

  // Each round sends four consecutive numbers, one a slice, once head has
  // reached the first. The slice holding head turns round, so that in some
  // rounds it is the last one the write port takes. Skewed rounds start each
  // slice up to MAX_SKEW cycles late.
  task automatic send_round(input int round, input bit skewed);
    logic [EXT_BITS-1:0] words  [SLICES];
    logic [SEQ_BITS-1:0] number [SLICES];
    int                  start  [SLICES];
    int                  length;

    length = WORDS;
    for (int j = 0; j < SLICES; j++) begin
      int s;
      s         = (j + round) % SLICES;
      number[s] = SEQ_BITS'(round * SLICES + j);
      for (int w = 0; w < WORDS; w++) begin
        words[s][W*w +: W] = W'({$urandom(), $urandom(), $urandom()});
      end
      words[s][SEQ_BITS-1:0] = number[s];
      expected[number[s]]    = words[s][FRAME_BITS-1:0];
      start[s]               = skewed ? $urandom_range(MAX_SKEW) : 0;
      if (start[s] + WORDS > length) begin
        length = start[s] + WORDS;
      end
    end

    for (int c = 0; c <= length; c++) begin
      @(negedge core_clk);
      for (int s = 0; s < SLICES; s++) begin
        int   w;
        logic valid;
        w     = c - start[s];
        valid = w >= 0 && w < WORDS;
        out_valid[s]     <= valid;
        out_first[s]     <= valid && w == 0;
        out_last[s]      <= valid && w == WORDS - 1;
        out_data[s]      <= valid ? words[s][W*w +: W] : '0;
        out_tag[s]       <= {1'b1, number[s]};
        out_fail[s]      <= 1'b0;
        out_err_count[s] <= '0;
      end
    end
  endtask

  task automatic wait_for_head(input logic [SEQ_BITS-1:0] number);
    for (int c = 0; c < ROUND_TIMEOUT; c++) begin
      if (head == number) begin
        return;
      end
      @(negedge core_clk);
    end
    fail($sformatf("head stayed at %0d waiting for %0d", head, number));
    finish_run();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    failures      = 0;
    rst_n         = 1'b0;
    head          = '0;
    claim_granted = '0;
    head_present  = 1'b0;
    take_ready    = 1'b0;
    out_valid     = '0;
    out_first     = '0;
    out_last      = '0;
    out_fail      = '0;
    for (int s = 0; s < SLICES; s++) begin
      out_data[s]      = '0;
      out_tag[s]       = '0;
      out_err_count[s] = '0;
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge core_clk);

    for (int round = 0; round < LOCKSTEP_ROUNDS + SKEWED_ROUNDS; round++) begin
      wait_for_head(SEQ_BITS'(round * SLICES));
      send_round(round, round >= LOCKSTEP_ROUNDS);
    end
    wait_for_head(SEQ_BITS'((LOCKSTEP_ROUNDS + SKEWED_ROUNDS) * SLICES));
    repeat (8) @(posedge core_clk);

    $display("REORDER UNIT: %0d records released, release_ready held low for %0d cycles by a pending head row, %0d frames held",
             released, hold_cycles, held_frames);
    if (released != (LOCKSTEP_ROUNDS + SKEWED_ROUNDS) * SLICES) begin
      fail($sformatf("%0d records released where %0d were sent", released,
                     (LOCKSTEP_ROUNDS + SKEWED_ROUNDS) * SLICES));
    end
    if (hold_cycles == 0) begin
      fail("no release was held by a pending head row");
    end
    finish_run();
  end

endmodule
