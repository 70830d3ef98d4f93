// =============================================================================
// dlx_chien.sv: Chien search and frame correction
// =============================================================================

module dlx_chien
  import dlx_pkg::*;
  import dlx_gf_ops_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          locator_valid,
  input  logic [BCH_T:0][GF_M-1:0]      locator,
  input  logic [DEGREE_BITS-1:0]        locator_degree,
  input  logic [FRAME_SLOT_INDEX-1:0]   locator_slot,
  input  logic                          locator_correct_en,
  output logic                          locator_take,
  output logic                          read_en,
  output logic [FRAME_SLOT_INDEX-1:0]   read_slot,
  output logic [WORD_INDEX-1:0]         read_word,
  input  logic [DECODE_WIDTH-1:0]       read_data,
  output logic                          count_valid,
  output logic                          count_first,
  output logic                          count_last,
  output logic [FRAME_SLOT_INDEX-1:0]   count_slot,
  output logic                          frame_fail,
  output logic [ERROR_COUNT_BITS-1:0]   frame_errors,
  output logic [DECODE_WIDTH-1:0]       corrected_data
);

  localparam int GROUP       = 16;
  localparam int GROUPS      = DECODE_WIDTH / GROUP;
  localparam int GROUP_BITS  = $clog2(GROUP + 1);
  localparam int ROOT_BITS   = DEGREE_BITS + 1;
  localparam int EXTENDED    = WORDS * DECODE_WIDTH;
  localparam int LAST_WORD   = WORDS - 1;
  localparam logic [DECODE_WIDTH-1:0] LAST_WORD_MASK = {DECODE_WIDTH{1'b1}} >> PAD_BITS;

  // Term k of a copy starts as lambda(k) * alpha^(-k(N-1)), N the extended
  // length, and advances by alpha^(kW) a word.
  function automatic int start_exponent(input int k);
    return (GF_ORDER - (k * (EXTENDED - 1)) % GF_ORDER) % GF_ORDER;
  endfunction

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  logic                        active;
  logic [WORD_INDEX-1:0]       word;
  logic                        start;
  logic [FRAME_SLOT_INDEX-1:0] frame_slot;
  logic [DEGREE_BITS-1:0]      frame_degree;
  logic                        frame_correct_en;

  assign start        = locator_valid & (!active | (word == WORD_INDEX'(LAST_WORD)));
  assign locator_take = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word   <= '0;
    end else if (start) begin
      active <= 1'b1;
      word   <= '0;
    end else if (active) begin
      active <= word != WORD_INDEX'(LAST_WORD);
      word   <= word + 1'b1;
    end
  end

  // Frame under search
  always_ff @(posedge clk) begin
    if (start) begin
      frame_slot       <= locator_slot;
      frame_degree     <= locator_degree;
      frame_correct_en <= locator_correct_en;
    end
  end

  // ===========================================================================
  // Coefficient copies
  // ===========================================================================

  // One copy of the terms serves each group of 16 positions. The copies are
  // equal and must stay separate registers in synthesis, or one copy drives
  // every position. An enable holds them between frames, because a clock
  // gate would delay their launch into the longest path.
  logic [GROUPS-1:0][BCH_T:1][GF_M-1:0] term;
  logic [GROUPS-1:0][GF_M-1:0]          constant_term;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 1; k <= BCH_T; k++) begin
        if (start) begin
          term[g][k] <= gf_mul_alpha(locator[k], start_exponent(k));
        end else if (active) begin
          term[g][k] <= gf_mul_alpha(term[g][k], (k * DECODE_WIDTH) % GF_ORDER);
        end
      end
      if (start) begin
        constant_term[g] <= locator[0];
      end
    end
  end

  // The terms hold between frames, which no port shows (survivor 99 of the
  // slice's mutant check, run R12). They are unknown before the first frame
  // of a four-state run, hence the case equality.
  always_ff @(posedge clk) begin
    if ($past(!start & !active)) begin
      assert (term === $past(term));
    end
  end

  // ===========================================================================
  // Evaluation
  // ===========================================================================

  // The zero test of each value is split across the root stage register,
  // because the evaluation is the longest path in the slice.
  logic [DECODE_WIDTH-1:0][GF_M-1:0] position_value;
  logic [DECODE_WIDTH-1:0][1:0]      value_nonzero;

  always_comb begin
    for (int j = 0; j < DECODE_WIDTH; j++) begin
      position_value[j] = constant_term[j/GROUP];
      for (int k = 1; k <= BCH_T; k++) begin
        position_value[j] ^= gf_mul_alpha(term[j/GROUP][k], (k * j) % GF_ORDER);
      end
      value_nonzero[j][0] = |position_value[j][5:0];
      value_nonzero[j][1] = |position_value[j][GF_M-1:6];
    end
  end

  // ===========================================================================
  // Root stage
  // ===========================================================================

  logic                         root_valid;
  logic                         root_first;
  logic                         root_last;
  logic [WORD_INDEX-1:0]        root_word;
  logic [FRAME_SLOT_INDEX-1:0]  root_slot;
  logic [DEGREE_BITS-1:0]       root_degree;
  logic                         root_correct_en;
  logic [DECODE_WIDTH-1:0][1:0] root_nonzero;
  logic [DECODE_WIDTH-1:0]      root_real;
  logic [DECODE_WIDTH-1:0]      root_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_last  <= 1'b0;
    end else begin
      root_valid <= active;
      root_first <= active & (word == '0);
      root_last  <= active & (word == WORD_INDEX'(LAST_WORD));
    end
  end

  always_ff @(posedge clk) begin
    root_word       <= word;
    root_slot       <= frame_slot;
    root_degree     <= frame_degree;
    root_correct_en <= frame_correct_en;
    root_nonzero    <= value_nonzero;
  end

  // Roots in the pad bits are dropped, so such a frame fails on its count.
  assign root_real = root_last ? LAST_WORD_MASK : '1;

  always_comb begin
    for (int j = 0; j < DECODE_WIDTH; j++) begin
      root_flags[j] = !(|root_nonzero[j]) & root_real[j];
    end
  end

  assign read_en   = root_valid;
  assign read_slot = root_slot;
  assign read_word = root_word;

  // ===========================================================================
  // Count stage
  // ===========================================================================

  logic [DEGREE_BITS-1:0]            count_degree;
  logic                              count_correct_en;
  logic [DECODE_WIDTH-1:0]           count_flags;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last  <= 1'b0;
    end else begin
      count_valid <= root_valid;
      count_first <= root_first;
      count_last  <= root_last;
    end
  end

  // Roots per group
  logic [GROUPS-1:0][GROUP_BITS-1:0] root_group_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      root_group_count[g] = '0;
      for (int j = 0; j < GROUP; j++) begin
        root_group_count[g] += GROUP_BITS'(root_flags[g*GROUP+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    count_slot       <= root_slot;
    count_degree     <= root_degree;
    count_correct_en <= root_correct_en;
    count_flags      <= root_flags;
    group_count      <= root_group_count;
  end

  // ===========================================================================
  // Frame result
  // ===========================================================================

  // A nonzero locator of degree 10 or less has at most ten roots, so the
  // count never wraps.
  logic [ROOT_BITS-1:0] word_roots;
  logic [ROOT_BITS-1:0] frame_roots;
  logic [ROOT_BITS-1:0] roots_so_far;

  always_comb begin
    word_roots = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word_roots += ROOT_BITS'(group_count[g]);
    end
  end

  assign frame_roots = (count_first ? '0 : roots_so_far) + word_roots;

  always_ff @(posedge clk) begin
    if (count_valid) begin
      roots_so_far <= frame_roots;
    end
  end

  // In detect-only mode a nonzero locator degree means a nonzero syndrome.
  always_comb begin
    if (count_correct_en) begin
      frame_fail = (count_degree > DEGREE_BITS'(BCH_T)) | (frame_roots != ROOT_BITS'(count_degree));
    end else begin
      frame_fail = count_degree != '0;
    end
  end

  assign frame_errors = frame_fail ? '0 : ERROR_COUNT_BITS'(count_degree);

  // ===========================================================================
  // Correction
  // ===========================================================================

  always_ff @(posedge clk) begin
    corrected_data <= read_data ^ (count_flags & {DECODE_WIDTH{count_correct_en}});
  end

endmodule
