// =============================================================================
// dlx_dispatch.sv: PCS beat capture and frame dispatch to slices
// =============================================================================

module dlx_dispatch
  import dlx_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pcs_valid,
  input  logic                    pcs_sof,
  input  logic [BEAT_BITS-1:0]    pcs_data,

  input  logic                    lnk_up,

  output logic [SLICES-1:0]       slice_wake,
  output logic [SLICES-1:0]       slice_valid,
  output logic [SLICES-1:0]       slice_first,
  output logic [DECODE_WIDTH-1:0] slice_data [SLICES],
  output logic [TAG_BITS-1:0]     slice_tag  [SLICES],

  output logic                    event_frame,
  output logic                    event_drop,
  output logic                    event_down
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int W          = DECODE_WIDTH;
  localparam int LAST_WORD  = WORDS - 1;
  localparam int EXT_BITS   = WORDS * W;
  localparam int WORD_COUNT = $clog2(WORDS);

  // Last word that reads section b
  function automatic int section_last_word(int b);
    return (BEAT_BITS * (b + 1) - 1) / W;
  endfunction

  // Earliest word of a slice's current frame that may be on its way to the
  // slice when a new frame is assigned. Beat b of the new frame is written no
  // earlier than b cycles after its first beat, so every word that still
  // reads section b must be sent by then.
  function automatic int first_free_word();
    int result;
    result = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (section_last_word(b) - b > result) begin
        result = section_last_word(b) - b;
      end
    end
    return result;
  endfunction

  localparam int FREE_WORD = first_free_word();

  // ===========================================================================
  // Pin flops and reset
  // ===========================================================================

  logic                 beat_valid;
  logic                 beat_sof;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 in_reset;

  always_ff @(posedge core_clk) begin
    beat_data <= pcs_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof   <= 1'b0;
      in_reset   <= 1'b1;
    end else begin
      beat_valid <= pcs_valid;
      beat_sof   <= pcs_sof;
      in_reset   <= 1'b0;
    end
  end

  // ===========================================================================
  // Sequence check
  // ===========================================================================

  function automatic logic [TAG_BITS-1:0] read_tag(input logic [12:0] header);
    logic [12:1] code;
    logic [3:0]  syndrome;
    logic        overall;
    logic        check_ok;
    logic [7:0]  number;

    // Hamming positions 1 to 12
    code[1]  = header[8];
    code[2]  = header[9];
    code[3]  = header[0];
    code[4]  = header[10];
    code[5]  = header[1];
    code[6]  = header[2];
    code[7]  = header[3];
    code[8]  = header[11];
    code[9]  = header[4];
    code[10] = header[5];
    code[11] = header[6];
    code[12] = header[7];

    syndrome = 4'd0;
    for (int position = 1; position <= 12; position++) begin
      if (code[position]) begin
        syndrome = syndrome ^ 4'(position);
      end
    end
    overall = ^header;

    // Single errors are corrected, double errors and bad syndromes fail
    check_ok = 1'b1;
    if (overall) begin
      if (syndrome > 4'd12) begin
        check_ok = 1'b0;
      end
      for (int position = 1; position <= 12; position++) begin
        if (syndrome == 4'(position)) begin
          code[position] = ~code[position];
        end
      end
    end else if (syndrome != 4'd0) begin
      check_ok = 1'b0;
    end

    number = {code[12], code[11], code[10], code[9], code[7], code[6], code[5], code[3]};
    if (!check_ok) begin
      number = header[7:0];
    end
    return {check_ok, number};
  endfunction

  // ===========================================================================
  // Frame capture
  // ===========================================================================

  logic                  capturing;
  logic [1:0]            capture_slice;
  logic [1:0]            capture_beat;
  logic [SLICES-1:0]     slice_free;
  logic [SLICES-1:0]     slice_open;
  logic [SLICES-1:0]     section_read;
  logic [SLICES-1:0]     assign_now;
  logic [SLICES-1:0]     complete_now;
  logic [SLICES-1:0]     capture_hold;
  logic                  any_free;
  logic                  any_open;
  logic [1:0]            free_index;
  logic                  sof_beat;
  logic                  body_beat;
  logic                  beat_taken;
  logic                  beat_lost;
  logic                  abandon;
  logic                  start_frame;
  logic                  last_beat;
  logic                  queued      [SLICES];
  logic                  feed_active [SLICES];
  logic [WORD_COUNT-1:0] feed_word   [SLICES];

  // Free slices
  // A free slice has sent every word that the new frame's beats can reach
  // even when they follow back to back. Otherwise a slice that has sent
  // section 0 takes the frame, and each later beat must then find its
  // section read out. At W = 32 this keeps frames whose beats are spread
  // over their eight cycles.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_free[s] = !queued[s] && (!feed_active[s] || feed_word[s] >= WORD_COUNT'(FREE_WORD));
      slice_open[s] = !queued[s] && (!feed_active[s] || feed_word[s] >= WORD_COUNT'(section_last_word(0)));
    end
  end

  // Without a free slice, the open slice furthest into its feed takes the
  // frame, because its sections are the first to be read out.
  logic [1:0]            open_index;
  logic [WORD_COUNT-1:0] open_word;

  always_comb begin
    any_free   = |slice_free;
    any_open   = |slice_open;
    free_index = 2'd0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (slice_free[s]) begin
        free_index = 2'(s);
      end
    end
    open_index = 2'd0;
    open_word  = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_open[s] && feed_word[s] > open_word) begin
        open_index = 2'(s);
        open_word  = feed_word[s];
      end
    end
    if (!any_free) begin
      free_index = open_index;
    end
  end

  // Section of the beat in capture read out by the slice's previous frame
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      section_read[s] = !feed_active[s];
      for (int b = 1; b < BEATS; b++) begin
        if (capture_beat == 2'(b) && feed_word[s] >= WORD_COUNT'(section_last_word(b))) begin
          section_read[s] = 1'b1;
        end
      end
    end
  end

  // Link state seen by the sender
  // A beat leaves the pin flops one cycle after it was sent, so it is judged
  // by lnk_up one cycle old, the value the transmitter saw when sending it.
  logic link_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
    end else begin
      link_seen <= lnk_up;
    end
  end

  // Beat decode
  assign sof_beat    = beat_valid && beat_sof;
  assign body_beat   = beat_valid && !beat_sof && capturing && link_seen;
  assign beat_taken  = body_beat && section_read[capture_slice];
  assign beat_lost   = body_beat && !section_read[capture_slice];
  assign abandon     = sof_beat && capturing;
  assign start_frame = sof_beat && link_seen && any_open;
  assign last_beat   = beat_taken && capture_beat == 2'(BEATS - 1);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      assign_now[s]   = start_frame && free_index == 2'(s);
      complete_now[s] = last_beat && capture_slice == 2'(s);
      capture_hold[s] = capturing && capture_slice == 2'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      capture_slice <= 2'd0;
      capture_beat  <= 2'd0;
    end else if (sof_beat) begin
      capturing     <= start_frame;
      capture_slice <= free_index;
      capture_beat  <= 2'd1;
    end else if (body_beat) begin
      capturing     <= beat_taken && !last_beat;
      capture_beat  <= capture_beat + 2'd1;
    end else if (!link_seen) begin
      capturing     <= 1'b0;
    end
  end

  // Counter events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_drop  <= 1'b0;
      event_down  <= 1'b0;
    end else begin
      event_frame <= last_beat;
      event_drop  <= abandon || (sof_beat && link_seen && !any_open) || beat_lost;
      event_down  <= sof_beat && !link_seen;
    end
  end

  // ===========================================================================
  // Staging, one frame per slice
  // ===========================================================================

  logic [BEAT_BITS-1:0] staging [SLICES][BEATS];
  logic [TAG_BITS-1:0]  header_tag;

  assign header_tag = read_tag(beat_data[12:0]);

  for (genvar s = 0; s < SLICES; s++) begin : g_staging
    for (genvar b = 0; b < BEATS; b++) begin : g_section
      logic write_section;
      logic section_clk;

      if (b == 0) begin : g_first
        assign write_section = assign_now[s];
      end else begin : g_body
        assign write_section = beat_taken && capture_slice == 2'(s) && capture_beat == 2'(b);
      end

      dlx_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_section || in_reset),
        .test_enable (scan_en),
        .gated_clk   (section_clk)
      );

      logic [BEAT_BITS-1:0] section;

      always_ff @(posedge section_clk) begin
        section <= beat_data;
      end

      assign staging[s][b] = section;
    end

    // The tag is only read with word 0, which always leaves before the slice
    // can be assigned again, so it is written at assignment without a copy.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slice_tag[s] <= '0;
      end else if (assign_now[s]) begin
        slice_tag[s] <= header_tag;
      end
    end
  end

  // ===========================================================================
  // Word feed
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_feed
    logic [EXT_BITS-1:0] extended;
    logic [W-1:0]        frame_word [WORDS];
    logic                start_now;
    logic                reading;
    logic                data_clk;

    // Frame with pad
    if (EXT_BITS > FRAME_BITS) begin : g_pad
      assign extended[EXT_BITS-1:FRAME_BITS] = '0;
    end

    for (genvar b = 0; b < BEATS; b++) begin : g_join
      assign extended[BEAT_BITS*b +: BEAT_BITS] = staging[s][b];
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign frame_word[w] = extended[W*w +: W];
    end

    // Feed control
    // A frame starts in the cycle its last beat is written, so that the word
    // schedule keeps one cycle of margin over the next frame's beats.
    assign start_now = (queued[s] || complete_now[s]) && !feed_active[s];
    assign reading   = feed_active[s] || start_now;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        queued[s]      <= 1'b0;
        feed_active[s] <= 1'b0;
        feed_word[s]   <= '0;
      end else begin
        queued[s]      <= (queued[s] || complete_now[s]) && !start_now;
        feed_active[s] <= reading && feed_word[s] != WORD_COUNT'(LAST_WORD);
        if (reading && feed_word[s] != WORD_COUNT'(LAST_WORD)) begin
          feed_word[s] <= feed_word[s] + 1'b1;
        end else begin
          feed_word[s] <= '0;
        end
      end
    end

    // Slice inputs
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slice_wake[s]  <= 1'b0;
        slice_valid[s] <= 1'b0;
        slice_first[s] <= 1'b0;
      end else begin
        slice_wake[s]  <= assign_now[s] || capture_hold[s] || queued[s] || reading;
        slice_valid[s] <= reading;
        slice_first[s] <= reading && feed_word[s] == '0;
      end
    end

    dlx_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (reading || in_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [W-1:0] word_out;

    always_ff @(posedge data_clk) begin
      word_out <= frame_word[feed_word[s]];
    end

    assign slice_data[s] = word_out;
  end

endmodule
