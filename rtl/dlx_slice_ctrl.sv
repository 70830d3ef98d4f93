// =============================================================================
// dlx_slice_ctrl.sv: slice frame slots, sequencing and output status
// =============================================================================

module dlx_slice_ctrl
  import dlx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic [TAG_BITS-1:0]           in_tag,
  input  logic                          correct_en,
  output logic                          word_valid,
  output logic                          word_first,
  output logic                          word_last,
  output logic [WORD_INDEX-1:0]         word_index,
  output logic [FRAME_SLOT_INDEX-1:0]   write_slot,
  output logic [FRAME_SLOT_INDEX-1:0]   finished_slot,
  output logic                          finished_correct_en,
  input  logic                          count_valid,
  input  logic                          count_first,
  input  logic                          count_last,
  input  logic [FRAME_SLOT_INDEX-1:0]   count_slot,
  input  logic                          frame_fail,
  input  logic [ERROR_COUNT_BITS-1:0]   frame_errors,
  output logic                          busy,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [TAG_BITS-1:0]           out_tag,
  output logic                          out_fail,
  output logic [ERROR_COUNT_BITS-1:0]   out_err_count
);

  localparam int LAST_WORD    = WORDS - 1;
  localparam int PENDING_BITS = $clog2(FRAME_SLOTS + 1);

  // ===========================================================================
  // Input words
  // ===========================================================================

  // A first word always opens a frame in the current slot, so a frame cut
  // short by a new first word is overwritten. Words outside a frame are
  // dropped.
  logic                  receiving;
  logic [WORD_INDEX-1:0] next_word;

  assign word_valid = in_valid & (in_first | receiving);
  assign word_first = in_first;
  assign word_index = in_first ? '0 : next_word;
  assign word_last  = word_valid & (word_index == WORD_INDEX'(LAST_WORD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      next_word  <= '0;
      write_slot <= '0;
    end else if (word_valid) begin
      receiving <= !word_last;
      next_word <= word_index + 1'b1;
      if (word_last) begin
        write_slot <= (write_slot == FRAME_SLOT_INDEX'(FRAME_SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // Frame handed to the syndrome stage
  always_ff @(posedge clk) begin
    if (word_last) begin
      finished_slot       <= write_slot;
      finished_correct_en <= correct_en;
    end
  end

  // ===========================================================================
  // Frame tags
  // ===========================================================================

  logic [FRAME_SLOTS-1:0][TAG_BITS-1:0] slot_tag;

  always_ff @(posedge clk) begin
    if (word_valid & in_first) begin
      slot_tag[write_slot] <= in_tag;
    end
  end

  // ===========================================================================
  // Frames in flight
  // ===========================================================================

  logic                    frame_out;
  logic [PENDING_BITS-1:0] pending;

  assign frame_out = count_valid & count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (word_last & !frame_out) begin
      pending <= pending + 1'b1;
    end else if (frame_out & !word_last) begin
      pending <= pending - 1'b1;
    end
  end

  // The last output word needs one more edge to clear out_valid. The root
  // gate's enable is registered, so it stays open for that edge.
  assign busy = in_valid | receiving | (pending != '0);

  // The receive flag falls with the last word, and an empty slice drops busy
  // so that its root gate closes. No port shows either, and sign-off's mutant
  // check kept both as survivors (110 and 93 of the slice, run R12).
  always_ff @(posedge clk) begin
    if ($past(word_last)) begin
      assert (!receiving);
    end
    if (rst_n & !in_valid & !receiving & (pending == '0)) begin
      assert (!busy);
    end
  end

  // ===========================================================================
  // Output status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_tag       <= '0;
      out_fail      <= 1'b0;
      out_err_count <= '0;
    end else begin
      out_valid     <= count_valid;
      out_first     <= count_valid & count_first;
      out_last      <= frame_out;
      out_fail      <= frame_out & frame_fail;
      out_err_count <= frame_out ? frame_errors : '0;
      if (count_valid) begin
        out_tag <= slot_tag[count_slot];
      end
    end
  end

endmodule
