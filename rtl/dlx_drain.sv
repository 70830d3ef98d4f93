// =============================================================================
// dlx_drain.sv: RS(10,8) line encoding and memory-side streams
// =============================================================================

module dlx_drain
  import dlx_pkg::*;
  import dlx_gf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  record_valid,
  input  logic [FRAME_BITS-1:0] record_rows,
  input  logic                  record_poison,
  input  logic [SEQ_BITS-1:0]   record_number,
  output logic                  record_take,

  output logic                  mem_line_valid,
  output logic                  mem_line_last,
  output logic [LINE_BEAT-1:0]  mem_line_data,
  input  logic                  mem_line_ready,

  output logic                  mem_cmd_valid,
  output logic [CMD_BITS-1:0]   mem_cmd_data,
  input  logic                  mem_cmd_ready
);

  // ===========================================================================
  // RS(10,8) generator columns
  // ===========================================================================

  localparam int CODEWORD_BITS = RS_SYMBOLS * 8;
  localparam int DATA_BITS     = RS_DATA * 8;

  // Shift-and-add product, reducing by beta^8 from the power table
  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term    = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product = product ^ term;
      end
      term = term[7] ? ((term << 1) ^ GF8_EXP[8]) : (term << 1);
    end
    return product;
  endfunction

  // Check symbols {P1, P0} for each single data bit, by dividing by
  // (x + 1)(x + beta) as a two-stage LFSR
  function automatic logic [DATA_BITS*16-1:0] rs_columns();
    logic [DATA_BITS*16-1:0] columns;
    logic [7:0]              generator_1;
    logic [7:0]              generator_0;
    logic [7:0]              symbol;
    logic [7:0]              feedback;
    logic [7:0]              remainder_1;
    logic [7:0]              remainder_0;
    generator_1 = GF8_EXP[0] ^ GF8_EXP[1];
    generator_0 = GF8_EXP[1];
    for (int column = 0; column < DATA_BITS; column++) begin
      remainder_1 = 8'd0;
      remainder_0 = 8'd0;
      for (int i = 0; i < RS_DATA; i++) begin
        symbol      = (i == column / 8) ? 8'(1 << (column % 8)) : 8'd0;
        feedback    = symbol ^ remainder_1;
        remainder_1 = remainder_0 ^ gf8_multiply(feedback, generator_1);
        remainder_0 = gf8_multiply(feedback, generator_0);
      end
      columns[16*column +: 16] = {remainder_1, remainder_0};
    end
    return columns;
  endfunction

  localparam logic [DATA_BITS*16-1:0] RS_COLUMNS = rs_columns();

  function automatic logic [CODEWORD_BITS-1:0] rs_encode(input logic [DATA_BITS-1:0] data,
                                                         input logic poison);
    logic [15:0] check;
    check = '0;
    for (int column = 0; column < DATA_BITS; column++) begin
      if (data[column]) begin
        check = check ^ RS_COLUMNS[16*column +: 16];
      end
    end
    if (poison) begin
      check = check ^ {POISON_SYMBOL, POISON_SYMBOL};
    end
    return {check[7:0], check[15:8], data};
  endfunction

  logic in_reset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // ===========================================================================
  // Record fields
  // ===========================================================================

  logic [LINE_BITS-1:0]                  record_line;
  logic [CMD_BITS-1:0]                   record_command [CMD_SLOTS];
  logic [CMD_SLOTS-1:0]                  record_slot_valid;
  logic                                  record_line_valid;
  logic [LINE_BITS-1:0]                  encode_data;
  logic [RS_CODEWORDS*CODEWORD_BITS-1:0] encoded_line;

  assign record_line       = record_rows[LINE_LO +: LINE_BITS];
  assign record_slot_valid = record_rows[SLOT_VALID_LO +: CMD_SLOTS];
  assign record_line_valid = record_rows[LINE_VALID];

  for (genvar k = 0; k < CMD_SLOTS; k++) begin : g_command
    assign record_command[k] = record_rows[CMD_LO + CMD_BITS*k +: CMD_BITS];
  end

  // A poisoned slot was never written by a good frame, so its line goes out
  // as zero data with poisoned check symbols.
  assign encode_data = record_poison ? '0 : record_line;

  for (genvar k = 0; k < RS_CODEWORDS; k++) begin : g_encoder
    assign encoded_line[CODEWORD_BITS*k +: CODEWORD_BITS] =
      rs_encode(encode_data[DATA_BITS*k +: DATA_BITS], record_poison);
  end

  // ===========================================================================
  // Line engine
  // ===========================================================================

  logic                                  line_busy;
  logic [1:0]                            line_beat;
  logic [RS_CODEWORDS*CODEWORD_BITS-1:0] line_buffer;
  logic                                  line_push;
  logic                                  line_free;
  logic                                  line_skid_live;
  logic                                  line_clk;

  assign line_push = line_busy && !line_skid_live;
  assign line_free = !line_busy || (line_push && line_beat == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      line_beat <= 2'd0;
    end else if (record_take) begin
      line_busy <= record_line_valid || record_poison;
      line_beat <= 2'd0;
    end else if (line_push) begin
      line_busy <= line_beat != 2'd3;
      line_beat <= line_beat + 2'd1;
    end
  end

  dlx_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (record_take || in_reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_buffer <= encoded_line;
  end

  // ===========================================================================
  // Command engine
  // ===========================================================================

  logic [CMD_SLOTS-1:0] command_left;
  logic [CMD_BITS-1:0]  command_buffer [CMD_SLOTS];
  logic [1:0]           command_index;
  logic [CMD_SLOTS-1:0] command_next_left;
  logic                 command_push;
  logic                 command_free;
  logic                 command_skid_live;
  logic                 command_clk;

  always_comb begin
    command_index = 2'd0;
    for (int k = CMD_SLOTS - 1; k >= 0; k--) begin
      if (command_left[k]) begin
        command_index = 2'(k);
      end
    end
    command_next_left = command_left;
    command_next_left[command_index] = 1'b0;
  end

  assign command_push = |command_left && !command_skid_live;
  assign command_free = command_left == '0 || (command_push && command_next_left == '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_left <= '0;
    end else if (record_take) begin
      command_left <= record_poison ? CMD_SLOTS'(1) : record_slot_valid;
    end else if (command_push) begin
      command_left <= command_next_left;
    end
  end

  dlx_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (record_take || in_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Poison marker in place of the slots
  always_ff @(posedge command_clk) begin
    for (int k = 0; k < CMD_SLOTS; k++) begin
      command_buffer[k] <= record_command[k];
    end
    if (record_poison) begin
      command_buffer[0] <= {{(CMD_BITS - 16){1'b0}}, record_number, POISON_OPCODE};
    end
  end

  assign record_take = record_valid && line_free && command_free;

  // ===========================================================================
  // Line output stage
  // ===========================================================================

  // mem_line_ready enables only the output register. The skid register takes
  // every pushed beat, and whether the output took it is learnt a cycle later
  // from the registered ready, so ready reaches no other logic.
  logic                 line_ready_q;
  logic                 line_out_valid_q;
  logic                 line_pushed_q;
  logic                 line_skid_last;
  logic [LINE_BEAT-1:0] line_skid_data;
  logic                 line_skid_clk;
  logic                 line_output_enable;
  logic                 line_output_clk;
  logic                 line_out_valid;
  logic                 line_offer_last;
  logic [LINE_BEAT-1:0] line_offer_data;

  assign line_offer_last = line_beat == 2'd3;
  assign line_offer_data = line_buffer[LINE_BEAT*line_beat +: LINE_BEAT];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_ready_q     <= 1'b0;
      line_out_valid_q <= 1'b0;
      line_pushed_q    <= 1'b0;
    end else begin
      line_ready_q     <= mem_line_ready;
      line_out_valid_q <= line_out_valid;
      line_pushed_q    <= line_skid_live || line_push;
    end
  end

  assign line_skid_live = line_pushed_q && line_out_valid_q && !line_ready_q;

  dlx_clock_gate u_line_skid_gate (
    .clk         (core_clk),
    .enable      (line_push || in_reset),
    .test_enable (scan_en),
    .gated_clk   (line_skid_clk)
  );

  always_ff @(posedge line_skid_clk) begin
    line_skid_data <= line_offer_data;
    line_skid_last <= line_offer_last;
  end

  // The enable reaches the output bank through its clock gate, so ready
  // drives a single gate pin instead of a mux on every output bit.
  assign line_output_enable = mem_line_ready || !line_out_valid;

  dlx_clock_gate u_line_output_gate (
    .clk         (core_clk),
    .enable      (line_output_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (line_output_clk)
  );

  // The valid bit has a twin for internal use, so that the output pin's
  // flop drives the pin alone.
  always_ff @(posedge line_output_clk) begin
    if (!rst_n) begin
      mem_line_valid <= 1'b0;
      line_out_valid <= 1'b0;
      mem_line_last  <= 1'b0;
    end else begin
      mem_line_valid <= line_skid_live || line_push;
      line_out_valid <= line_skid_live || line_push;
      mem_line_last  <= line_skid_live ? line_skid_last : line_offer_last;
    end
  end

  always_ff @(posedge line_output_clk) begin
    mem_line_data <= line_skid_live ? line_skid_data : line_offer_data;
  end

  // ===========================================================================
  // Command output stage
  // ===========================================================================

  logic                command_ready_q;
  logic                command_out_valid_q;
  logic                command_pushed_q;
  logic [CMD_BITS-1:0] command_skid_data;
  logic                command_skid_clk;
  logic                command_output_enable;
  logic                command_output_clk;
  logic                command_out_valid;
  logic [CMD_BITS-1:0] command_offer_data;

  assign command_offer_data = command_buffer[command_index];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_ready_q     <= 1'b0;
      command_out_valid_q <= 1'b0;
      command_pushed_q    <= 1'b0;
    end else begin
      command_ready_q     <= mem_cmd_ready;
      command_out_valid_q <= command_out_valid;
      command_pushed_q    <= command_skid_live || command_push;
    end
  end

  assign command_skid_live = command_pushed_q && command_out_valid_q && !command_ready_q;

  dlx_clock_gate u_command_skid_gate (
    .clk         (core_clk),
    .enable      (command_push || in_reset),
    .test_enable (scan_en),
    .gated_clk   (command_skid_clk)
  );

  always_ff @(posedge command_skid_clk) begin
    command_skid_data <= command_offer_data;
  end

  assign command_output_enable = mem_cmd_ready || !command_out_valid;

  dlx_clock_gate u_command_output_gate (
    .clk         (core_clk),
    .enable      (command_output_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (command_output_clk)
  );

  always_ff @(posedge command_output_clk) begin
    if (!rst_n) begin
      mem_cmd_valid     <= 1'b0;
      command_out_valid <= 1'b0;
    end else begin
      mem_cmd_valid     <= command_skid_live || command_push;
      command_out_valid <= command_skid_live || command_push;
    end
  end

  always_ff @(posedge command_output_clk) begin
    mem_cmd_data <= command_skid_live ? command_skid_data : command_offer_data;
  end

endmodule
