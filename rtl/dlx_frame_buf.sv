// =============================================================================
// dlx_frame_buf.sv: slice frame buffer on two 64x64 macros
// =============================================================================

module dlx_frame_buf
  import dlx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          write_en,
  input  logic [FRAME_SLOT_INDEX-1:0]   write_slot,
  input  logic [WORD_INDEX-1:0]         write_word,
  input  logic [DECODE_WIDTH-1:0]       write_data,
  input  logic                          read_en,
  input  logic [FRAME_SLOT_INDEX-1:0]   read_slot,
  input  logic [WORD_INDEX-1:0]         read_word,
  output logic [DECODE_WIDTH-1:0]       read_data
);

  localparam int ROW_BITS   = $clog2(BUFFER_ROWS);
  localparam int MACRO_BITS = 64;
  localparam bit WIDE       = DECODE_WIDTH > MACRO_BITS;

  // ===========================================================================
  // Row addresses
  // ===========================================================================

  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] read_row;

  if (WIDE) begin : g_wide_rows
    assign write_row = ROW_BITS'(write_slot * SLOT_ROWS) + ROW_BITS'(write_word);
    assign read_row  = ROW_BITS'(read_slot * SLOT_ROWS) + ROW_BITS'(read_word);
  end else begin : g_narrow_rows
    assign write_row = ROW_BITS'(write_slot * SLOT_ROWS) + ROW_BITS'(write_word >> 1);
    assign read_row  = ROW_BITS'(read_slot * SLOT_ROWS) + ROW_BITS'(read_word >> 1);
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [1:0]                 macro_write;
  logic [1:0]                 macro_read;
  logic [1:0]                 macro_enable;
  logic [1:0]                 macro_clk;
  logic [1:0][MACRO_BITS-1:0] macro_write_data;
  logic [1:0][MACRO_BITS-1:0] macro_read_data;

  if (WIDE) begin : g_wide_ports
    assign macro_write         = {2{write_en}};
    assign macro_read          = {2{read_en}};
    assign macro_write_data[0] = write_data[MACRO_BITS-1:0];
    assign macro_write_data[1] = MACRO_BITS'(write_data[DECODE_WIDTH-1:MACRO_BITS]);
  end else begin : g_narrow_ports
    assign macro_write         = {write_en & write_word[0], write_en & !write_word[0]};
    assign macro_read          = {read_en & read_word[0], read_en & !read_word[0]};
    assign macro_write_data[0] = MACRO_BITS'(write_data);
    assign macro_write_data[1] = MACRO_BITS'(write_data);
  end

  // Each macro is clocked only in cycles that read or write it.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_enable[m] = macro_write[m] | macro_read[m] | !rst_n;

    dlx_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[m])
    );

    dlx_ram_64x64 u_ram (
      .clk        (macro_clk[m]),
      .read_en    (macro_read[m]),
      .read_addr  (read_row),
      .read_data  (macro_read_data[m]),
      .write_en   (macro_write[m]),
      .write_addr (write_row),
      .write_data (macro_write_data[m])
    );

    // No macro clock edge without an access outside reset and shift, which
    // no port shows (survivor 92 of the top's mutant check, run R12). $past
    // skips the first edge, which a random start of the gate's latch can let
    // through.
    always_ff @(posedge macro_clk[m]) begin
      if ($past(rst_n) & rst_n & !scan_en) begin
        assert (macro_write[m] | macro_read[m]);
      end
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  if (WIDE) begin : g_wide_read
    assign read_data = {macro_read_data[1][DECODE_WIDTH-MACRO_BITS-1:0], macro_read_data[0]};
  end else begin : g_narrow_read
    logic read_select;

    always_ff @(posedge clk) begin
      if (read_en) begin
        read_select <= read_word[0];
      end
    end

    assign read_data = macro_read_data[read_select][DECODE_WIDTH-1:0];
  end

endmodule
