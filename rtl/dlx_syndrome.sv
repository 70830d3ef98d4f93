// =============================================================================
// dlx_syndrome.sv: odd BCH syndromes over one word a cycle
// =============================================================================

module dlx_syndrome
  import dlx_pkg::*;
  import dlx_gf_pkg::GF11_EXP;
  import dlx_gf_ops_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         word_valid,
  input  logic                         word_first,
  input  logic                         word_last,
  input  logic [DECODE_WIDTH-1:0]      word_data,
  output logic                         syndrome_valid,
  output logic [BCH_T-1:0][GF_M-1:0]   syndrome
);

  // ===========================================================================
  // Word contribution
  // ===========================================================================

  // Word bit j has degree WIDTH-1-j within its word.
  logic [BCH_T-1:0][GF_M-1:0] contribution;

  always_comb begin
    for (int k = 0; k < BCH_T; k++) begin
      contribution[k] = '0;
      for (int j = 0; j < DECODE_WIDTH; j++) begin
        contribution[k] ^= {GF_M{word_data[j]}} & GF11_EXP[((2 * k + 1) * (DECODE_WIDTH - 1 - j)) % GF_ORDER];
      end
    end
  end

  logic                       partial_valid;
  logic                       partial_first;
  logic                       partial_last;
  logic [BCH_T-1:0][GF_M-1:0] partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= word_valid;
      partial_first <= word_valid & word_first;
      partial_last  <= word_valid & word_last;
    end
  end

  always_ff @(posedge clk) begin
    partial <= contribution;
  end

  // ===========================================================================
  // Horner accumulation
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int k = 0; k < BCH_T; k++) begin
        if (partial_first) begin
          syndrome[k] <= partial[k];
        end else begin
          syndrome[k] <= gf_mul_alpha(syndrome[k], ((2 * k + 1) * DECODE_WIDTH) % GF_ORDER) ^ partial[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= partial_valid & partial_last;
    end
  end

endmodule
