// =============================================================================
// dlx_reorder.sv: reorder memory, row write-back and release reads
// =============================================================================

module dlx_reorder
  import dlx_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [SLICES-1:0]           out_valid,
  input  logic [SLICES-1:0]           out_first,
  input  logic [SLICES-1:0]           out_last,
  input  logic [DECODE_WIDTH-1:0]     out_data          [SLICES],
  input  logic [TAG_BITS-1:0]         out_tag           [SLICES],
  input  logic [SLICES-1:0]           out_fail,
  input  logic [ERROR_COUNT_BITS-1:0] out_err_count     [SLICES],

  input  logic [SEQ_BITS-1:0]         head,

  output logic [SLICES-1:0]           claim_valid,
  output logic [SLOT_BITS-1:0]        claim_slot        [SLICES],
  output logic [SLICES-1:0]           claim_window,
  output logic [SLICES-1:0]           claim_window_next,
  input  logic [SLICES-1:0]           claim_granted,

  output logic [SLICES-1:0]           resolve_valid,
  output logic [SLICES-1:0]           resolve_pass,
  output logic [SLICES-1:0]           resolve_owner,
  output logic [SLOT_BITS-1:0]        resolve_slot      [SLICES],
  output logic [SLICES-1:0]           resolve_tag_ok,
  output logic [SLOT_BITS-1:0]        resolve_tag_slot  [SLICES],
  output logic [SLICES-1:0]           resolve_tag_window,
  output logic [SLICES-1:0]           resolve_tag_window_next,
  output logic [ERROR_COUNT_BITS-1:0] resolve_err_count [SLICES],

  output logic                        release_ready,
  input  logic                        release_fire,
  input  logic                        release_poison,

  output logic                        record_valid,
  output logic [FRAME_BITS-1:0]       record_rows,
  output logic                        record_poison,
  output logic [SEQ_BITS-1:0]         record_number,
  input  logic                        record_take
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int W          = DECODE_WIDTH;
  localparam int EXT_BITS   = WORDS * W;
  localparam int ROW_BITS   = FRAME_BITS / 2;
  localparam int WORD_COUNT = $clog2(WORDS);
  localparam int MACROS     = ROW_BITS / 64;
  localparam int ROW0_WORD  = (ROW_BITS - 1) / W;
  localparam int ROW1_WORD  = WORDS - 1;

  logic in_reset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // ===========================================================================
  // Frame assembly per slice
  // ===========================================================================

  // Slices write their words straight into the assembly bank, so only the
  // frame status is captured. A row is complete when its last word is in,
  // and it waits as a pending row until the write port takes it.
  logic [EXT_BITS-1:0]         assembly      [SLICES];
  logic [SLICES-1:0]           row_pending   [2];
  logic [SLOT_BITS-1:0]        pending_slot  [SLICES][2];
  logic [SLICES-1:0]           row_granted   [2];
  logic [SLICES-1:0]           owner;
  logic [SLOT_BITS-1:0]        owner_slot    [SLICES];
  logic [SLICES-1:0]           status_first;
  logic [SLICES-1:0]           status_last;
  logic [SLICES-1:0]           status_fail;
  logic [TAG_BITS-1:0]         status_tag    [SLICES];
  logic [ERROR_COUNT_BITS-1:0] status_errors [SLICES];
  logic [SLOT_BITS-1:0]        request_slot  [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_assembly
    logic [WORD_COUNT-1:0] word_count;
    logic [WORD_COUNT-1:0] word_index;

    assign word_index = out_first[s] ? '0 : word_count;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        word_count <= '0;
      end else if (out_valid[s]) begin
        word_count <= word_index + 1'b1;
      end
    end

    // Word banks
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic word_clk;

      dlx_clock_gate u_gate (
        .clk         (core_clk),
        .enable      ((out_valid[s] && word_index == WORD_COUNT'(w)) || in_reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [W-1:0] word_bank;

      always_ff @(posedge word_clk) begin
        word_bank <= out_data[s];
      end

      assign assembly[s][W*w +: W] = word_bank;
    end

    // Frame status
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        status_first[s] <= 1'b0;
        status_last[s]  <= 1'b0;
        status_fail[s]  <= 1'b0;
      end else begin
        status_first[s] <= out_valid[s] && out_first[s];
        status_last[s]  <= out_valid[s] && out_last[s];
        status_fail[s]  <= out_fail[s];
      end
    end

    always_ff @(posedge core_clk) begin
      if (out_valid[s] && out_last[s]) begin
        status_tag[s]    <= out_tag[s];
        status_errors[s] <= out_err_count[s];
      end
    end

    // Claim ownership
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        owner[s]      <= 1'b0;
        owner_slot[s] <= '0;
      end else if (status_first[s]) begin
        owner[s]      <= 1'b0;
        owner_slot[s] <= assembly[s][SLOT_BITS-1:0];
      end else if (claim_granted[s]) begin
        owner[s]      <= 1'b1;
      end
    end

    // Pending rows
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int ROW_WORD = (r == 0) ? ROW0_WORD : ROW1_WORD;

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          row_pending[r][s]  <= 1'b0;
          pending_slot[s][r] <= '0;
        end else if (out_valid[s] && word_index == WORD_COUNT'(ROW_WORD)) begin
          row_pending[r][s]  <= owner[s];
          pending_slot[s][r] <= owner_slot[s];
        end else if (row_granted[r][s]) begin
          row_pending[r][s]  <= 1'b0;
        end
      end
    end

    assign request_slot[s] = row_pending[1][s] ? pending_slot[s][1] : pending_slot[s][0];
  end

  // ===========================================================================
  // Claim and resolve descriptors
  // ===========================================================================

  function automatic logic in_window(input logic [SEQ_BITS-1:0] number,
                                     input logic [SEQ_BITS-1:0] base);
    logic [SEQ_BITS-1:0] offset;
    offset = number - base;
    return offset < SEQ_BITS'(WINDOW);
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_descriptor
    logic [SEQ_BITS-1:0] number;
    logic [SEQ_BITS-1:0] tag_number;

    assign number     = assembly[s][SEQ_BITS-1:0];
    assign tag_number = status_tag[s][SEQ_BITS-1:0];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        claim_valid[s]   <= 1'b0;
        resolve_valid[s] <= 1'b0;
      end else begin
        claim_valid[s]   <= status_first[s];
        resolve_valid[s] <= status_last[s];
      end
    end

    always_ff @(posedge core_clk) begin
      claim_slot[s]                 <= number[SLOT_BITS-1:0];
      claim_window[s]               <= in_window(number, head);
      claim_window_next[s]          <= in_window(number, head + 1'b1);
      resolve_pass[s]               <= !status_fail[s];
      resolve_owner[s]              <= owner[s];
      resolve_slot[s]               <= owner_slot[s];
      resolve_tag_ok[s]             <= status_tag[s][SEQ_BITS];
      resolve_tag_slot[s]           <= tag_number[SLOT_BITS-1:0];
      resolve_tag_window[s]         <= in_window(tag_number, head);
      resolve_tag_window_next[s]    <= in_window(tag_number, head + 1'b1);
      resolve_err_count[s]          <= status_errors[s];
    end
  end

  // ===========================================================================
  // Write port
  // ===========================================================================

  logic [1:0]          round_robin;
  logic                grant_any;
  logic [1:0]          grant_slice;
  logic                grant_row;
  logic                write_en;
  logic [6:0]          write_addr;
  logic [ROW_BITS-1:0] write_data;
  logic                write_clk;

  // Round-robin over slices
  always_comb begin
    grant_any   = 1'b0;
    grant_slice = 2'd0;
    for (int offset = SLICES - 1; offset >= 0; offset--) begin
      if (row_pending[0][2'(round_robin + 2'(offset))] || row_pending[1][2'(round_robin + 2'(offset))]) begin
        grant_any   = 1'b1;
        grant_slice = 2'(round_robin + 2'(offset));
      end
    end
    grant_row = row_pending[1][grant_slice];
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      row_granted[0][s] = grant_any && grant_slice == 2'(s) && !grant_row;
      row_granted[1][s] = grant_any && grant_slice == 2'(s) && grant_row;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
      write_en    <= 1'b0;
      write_addr  <= '0;
    end else begin
      if (grant_any) begin
        round_robin <= grant_slice + 2'd1;
      end
      write_en   <= grant_any;
      write_addr <= {request_slot[grant_slice], grant_row};
    end
  end

  dlx_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (grant_any || in_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= assembly[grant_slice][ROW_BITS*grant_row +: ROW_BITS];
  end

  // ===========================================================================
  // Release reads
  // ===========================================================================

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_ROW0,
    RELEASE_ROW1,
    RELEASE_HOLD
  } release_state_t;

  release_state_t       release_state;
  logic [SLOT_BITS-1:0] release_slot;
  logic                 write_conflict;
  logic                 read_en;
  logic [6:0]           read_addr;
  logic [ROW_BITS-1:0]  read_data;
  logic                 record_clk;

  // Head rows still on their way to memory
  always_comb begin
    write_conflict = write_en && write_addr[6:1] == head[SLOT_BITS-1:0];
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 2; r++) begin
        if (row_pending[r][s] && pending_slot[s][r] == head[SLOT_BITS-1:0]) begin
          write_conflict = 1'b1;
        end
      end
    end
  end

  assign release_ready = release_state == RELEASE_IDLE && !write_conflict;
  assign read_en       = release_fire || release_state == RELEASE_ROW0;
  assign read_addr     = release_state == RELEASE_IDLE ? {head[SLOT_BITS-1:0], 1'b0} : {release_slot, 1'b1};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
      release_slot  <= '0;
      record_valid  <= 1'b0;
      record_poison <= 1'b0;
      record_number <= '0;
    end else begin
      case (release_state)
        RELEASE_IDLE: begin
          if (release_fire) begin
            release_state <= RELEASE_ROW0;
            release_slot  <= head[SLOT_BITS-1:0];
            record_poison <= release_poison;
            record_number <= head;
          end
        end
        RELEASE_ROW0: begin
          release_state <= RELEASE_ROW1;
        end
        RELEASE_ROW1: begin
          release_state <= RELEASE_HOLD;
          record_valid  <= 1'b1;
        end
        RELEASE_HOLD: begin
          if (record_take) begin
            release_state <= RELEASE_IDLE;
            record_valid  <= 1'b0;
          end
        end
        default: begin
          release_state <= RELEASE_IDLE;
        end
      endcase
    end
  end

  dlx_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (release_state == RELEASE_ROW0 || release_state == RELEASE_ROW1 || in_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (release_state == RELEASE_ROW0) begin
      record_rows[ROW_BITS-1:0] <= read_data;
    end else begin
      record_rows[FRAME_BITS-1:ROW_BITS] <= read_data;
    end
  end

  // ===========================================================================
  // Reorder macros
  // ===========================================================================

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic macro_clk;

    dlx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_en || read_en || in_reset),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    dlx_ram_128x64 u_ram (
      .clk        (macro_clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data[64*m +: 64]),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[64*m +: 64])
    );
  end

endmodule
