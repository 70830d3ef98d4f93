// =============================================================================
// dlx_slice.sv: decoder slice partition
// =============================================================================

module dlx_slice
  import dlx_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,
  input  logic                          in_wake,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic [DECODE_WIDTH-1:0]       in_data,
  input  logic [TAG_BITS-1:0]           in_tag,
  input  logic                          cfg_correct_en,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [DECODE_WIDTH-1:0]       out_data,
  output logic [TAG_BITS-1:0]           out_tag,
  output logic                          out_fail,
  output logic [ERROR_COUNT_BITS-1:0]   out_err_count
);

  localparam logic [DECODE_WIDTH-1:0] LAST_WORD_MASK = {DECODE_WIDTH{1'b1}} >> PAD_BITS;

  // Chains are stitched in layout.
  assign scan_out = '0;

  // ===========================================================================
  // Reset and root clock gate
  // ===========================================================================

  // The root gate's enable comes from one register on the free clock, apart
  // from the reset register, whose net reaches every reset in the slice. A
  // gated launch would reach the gate one insertion delay late. The gate
  // stays open through reset so that every gated register sees it.
  logic rst_n;
  logic busy;
  logic keep_awake;
  logic clock_enable;
  logic clk;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    keep_awake <= !core_rst_n | busy;
  end

  assign clock_enable = in_wake | keep_awake;

  // The root gate stays open through reset, which no port shows while the
  // slice is idle (survivor 108 of the top's mutant check, run R12). The
  // condition comes through $past, which holds no value before the first
  // edge, so a random start of a gate-level run cannot trip the check.
  always_ff @(posedge core_clk) begin
    if ($past(!core_rst_n)) begin
      assert (keep_awake);
    end
  end

  dlx_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic                    in_valid_q;
  logic                    in_first_q;
  logic [DECODE_WIDTH-1:0] in_data_q;
  logic [TAG_BITS-1:0]     in_tag_q;
  logic                    correct_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      in_first_q   <= 1'b0;
      correct_en_q <= 1'b1;
    end else begin
      in_valid_q   <= in_valid;
      in_first_q   <= in_first;
      correct_en_q <= cfg_correct_en;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_tag_q  <= in_tag;
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  logic                        word_valid;
  logic                        word_first;
  logic                        word_last;
  logic [WORD_INDEX-1:0]       word_index;
  logic [DECODE_WIDTH-1:0]     word_data;
  logic [FRAME_SLOT_INDEX-1:0] write_slot;
  logic [FRAME_SLOT_INDEX-1:0] finished_slot;
  logic                        finished_correct_en;
  logic                        count_valid;
  logic                        count_first;
  logic                        count_last;
  logic [FRAME_SLOT_INDEX-1:0] count_slot;
  logic                        frame_fail;
  logic [ERROR_COUNT_BITS-1:0] frame_errors;

  dlx_slice_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid_q),
    .in_first            (in_first_q),
    .in_tag              (in_tag_q),
    .correct_en          (correct_en_q),
    .word_valid          (word_valid),
    .word_first          (word_first),
    .word_last           (word_last),
    .word_index          (word_index),
    .write_slot          (write_slot),
    .finished_slot       (finished_slot),
    .finished_correct_en (finished_correct_en),
    .count_valid         (count_valid),
    .count_first         (count_first),
    .count_last          (count_last),
    .count_slot          (count_slot),
    .frame_fail          (frame_fail),
    .frame_errors        (frame_errors),
    .busy                (busy),
    .out_valid           (out_valid),
    .out_first           (out_first),
    .out_last            (out_last),
    .out_tag             (out_tag),
    .out_fail            (out_fail),
    .out_err_count       (out_err_count)
  );

  // Pad bits of the last word are forced to zero before they are stored. The
  // mask ignores the word's valid, which would only lengthen the syndrome path.
  logic pad_word;

  assign pad_word  = word_index == WORD_INDEX'(WORDS - 1);
  assign word_data = pad_word ? (in_data_q & LAST_WORD_MASK) : in_data_q;

  // ===========================================================================
  // Syndromes
  // ===========================================================================

  logic                       syndrome_valid;
  logic [BCH_T-1:0][GF_M-1:0] syndrome;

  dlx_syndrome u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_data      (word_data),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome)
  );

  // ===========================================================================
  // Error locator
  // ===========================================================================

  logic                        locator_valid;
  logic [BCH_T:0][GF_M-1:0]    locator;
  logic [DEGREE_BITS-1:0]      locator_degree;
  logic [FRAME_SLOT_INDEX-1:0] locator_slot;
  logic                        locator_correct_en;
  logic                        locator_take;

  dlx_bm u_bm (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (syndrome_valid),
    .syndrome           (syndrome),
    .start_slot         (finished_slot),
    .start_correct_en   (finished_correct_en),
    .locator_valid      (locator_valid),
    .locator            (locator),
    .locator_degree     (locator_degree),
    .locator_slot       (locator_slot),
    .locator_correct_en (locator_correct_en),
    .locator_take       (locator_take)
  );

  // ===========================================================================
  // Chien search and correction
  // ===========================================================================

  logic                        read_en;
  logic [FRAME_SLOT_INDEX-1:0] read_slot;
  logic [WORD_INDEX-1:0]       read_word;
  logic [DECODE_WIDTH-1:0]     read_data;

  dlx_chien u_chien (
    .clk                (clk),
    .rst_n              (rst_n),
    .locator_valid      (locator_valid),
    .locator            (locator),
    .locator_degree     (locator_degree),
    .locator_slot       (locator_slot),
    .locator_correct_en (locator_correct_en),
    .locator_take       (locator_take),
    .read_en            (read_en),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .read_data          (read_data),
    .count_valid        (count_valid),
    .count_first        (count_first),
    .count_last         (count_last),
    .count_slot         (count_slot),
    .frame_fail         (frame_fail),
    .frame_errors       (frame_errors),
    .corrected_data     (out_data)
  );

  // ===========================================================================
  // Frame buffer
  // ===========================================================================

  dlx_frame_buf u_frame_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_en   (word_valid),
    .write_slot (write_slot),
    .write_word (word_index),
    .write_data (word_data),
    .read_en    (read_en),
    .read_slot  (read_slot),
    .read_word  (read_word),
    .read_data  (read_data)
  );

endmodule
