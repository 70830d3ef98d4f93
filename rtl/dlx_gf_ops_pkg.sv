// =============================================================================
// dlx_gf_ops_pkg.sv: GF(2^11) multiply functions
// =============================================================================

package dlx_gf_ops_pkg;

  import dlx_gf_pkg::GF11_EXP;

  localparam int GF_ORDER = 2047;

  // Product with a constant power of alpha
  // Column c of the matrix is alpha^(exponent + c), so a constant exponent
  // leaves only the XOR of the selected input bits.
  function automatic logic [10:0] gf_mul_alpha(input logic [10:0] value, input int exponent);
    logic [10:0] product;
    product = '0;
    for (int c = 0; c < 11; c++) begin
      product ^= {11{value[c]}} & GF11_EXP[(exponent + c) % GF_ORDER];
    end
    return product;
  endfunction

  // General product
  function automatic logic [10:0] gf_mul(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] product;
    product = '0;
    for (int c = 0; c < 11; c++) begin
      product ^= {11{b[c]}} & gf_mul_alpha(a, c);
    end
    return product;
  endfunction

  // Square
  function automatic logic [10:0] gf_square(input logic [10:0] value);
    logic [10:0] result;
    result = '0;
    for (int c = 0; c < 11; c++) begin
      result ^= {11{value[c]}} & GF11_EXP[2 * c];
    end
    return result;
  endfunction

endpackage
