// =============================================================================
// dlx_tb_code_pkg.sv: testbench BCH, SEC-DED and RS(10,8) codes
// =============================================================================

package dlx_tb_code_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int FRAME_BITS  = 1024;
  localparam int INFO_BITS   = 914;
  localparam int PARITY_BITS = 110;
  localparam int HEADER_BITS = 13;
  localparam int BCH_T       = 10;
  localparam int GF_M        = 11;
  localparam int GF_ORDER    = 2047;
  localparam int GF_POLY     = 'h805;
  localparam int RS_POLY     = 'h11D;

  localparam logic [7:0] POISON_SYMBOL = 8'hA5;
  localparam logic [7:0] POISON_OPCODE = 8'hFF;

  typedef logic [FRAME_BITS-1:0] frame_t;
  typedef logic [79:0]           rs_word_t;
  typedef logic [159:0]          line_beat_t;

  typedef struct {
    int L;
    int degree;
    int roots;
    bit root_in_seq;
    bit pass_by_length;
    bit pass_by_degree;
  } bch_result_t;

  // ===========================================================================
  // GF(2^11) tables
  // ===========================================================================

  int gf_exp [0:2*GF_ORDER-1];
  int gf_log [0:GF_ORDER];

  logic [PARITY_BITS:0] generator;

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_div(int a, int b);
    if (a == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + GF_ORDER - gf_log[b]];
  endfunction

  // ===========================================================================
  // Generator from minimal polynomials
  // ===========================================================================

  // The minimal polynomial of alpha^i is the product of (x + alpha^j) over
  // the cyclotomic coset of i. The generator is the product of the distinct
  // minimal polynomials of alpha^1, alpha^3, ..., alpha^19.
  function automatic void build_generator();
    int coeff [0:GF_M];
    int next  [0:GF_M];
    int coset_size;
    int member;
    int product_degree;
    logic [PARITY_BITS:0] product;
    logic [PARITY_BITS:0] shifted;

    product        = 1;
    product_degree = 0;

    for (int i = 1; i < 2 * BCH_T; i += 2) begin
      foreach (coeff[k]) begin
        coeff[k] = 0;
      end
      coeff[0]   = 1;
      coset_size = 0;
      member     = i;

      do begin
        foreach (next[k]) begin
          next[k] = gf_mul(coeff[k], gf_exp[member]);
          if (k > 0) begin
            next[k] ^= coeff[k-1];
          end
        end
        coeff      = next;
        coset_size += 1;
        member     = (member * 2) % GF_ORDER;
      end while (member != i);

      for (int k = 0; k <= coset_size; k++) begin
        if (coeff[k] > 1) begin
          $fatal(1, "minimal polynomial of alpha^%0d is not binary", i);
        end
      end

      shifted = '0;
      for (int k = 0; k <= coset_size; k++) begin
        if (coeff[k] == 1) begin
          shifted ^= product << k;
        end
      end
      product        = shifted;
      product_degree += coset_size;
    end

    if (product_degree != PARITY_BITS || product[PARITY_BITS] != 1'b1) begin
      $fatal(1, "BCH generator degree %0d, expected %0d", product_degree, PARITY_BITS);
    end
    generator = product;
  endfunction

  function automatic void code_init();
    int element;

    element = 1;
    for (int k = 0; k < GF_ORDER; k++) begin
      gf_exp[k]            = element;
      gf_exp[k + GF_ORDER] = element;
      gf_log[element]      = k;
      element <<= 1;
      if ((element & (1 << GF_M)) != 0) begin
        element ^= GF_POLY;
      end
    end
    if (element != 1) begin
      $fatal(1, "x^11 + x^2 + 1 is not primitive in the table build");
    end
    gf_log[0] = 0;

    build_generator();
  endfunction

  // ===========================================================================
  // BCH encoder and decoder
  // ===========================================================================

  // Frame bit 0 is the highest-degree coefficient, so the division runs from
  // bit 0 upwards and parity bit 914+r takes the remainder's x^(109-r) term.
  function automatic frame_t bch_encode(frame_t info);
    logic [PARITY_BITS-1:0] remainder;
    logic                   feedback;
    frame_t                 codeword;

    remainder = '0;
    for (int i = 0; i < INFO_BITS; i++) begin
      feedback  = info[i] ^ remainder[PARITY_BITS-1];
      remainder = remainder << 1;
      if (feedback) begin
        remainder ^= generator[PARITY_BITS-1:0];
      end
    end

    codeword = info;
    for (int r = 0; r < PARITY_BITS; r++) begin
      codeword[INFO_BITS + r] = remainder[PARITY_BITS-1-r];
    end
    return codeword;
  endfunction

  function automatic int bch_syndrome(frame_t received, int power);
    int value = 0;
    for (int i = 0; i < FRAME_BITS; i++) begin
      if (value != 0) begin
        value = gf_exp[(gf_log[value] + power) % GF_ORDER];
      end
      value ^= int'(received[i]);
    end
    return value;
  endfunction

  // Berlekamp-Massey over all 2t syndromes, then a root search over the 1024
  // real positions. A frame with more than t errors is judged both by the
  // register length L and by the locator degree, because a decoder may use
  // either and the two differ only beyond t errors.
  function automatic bch_result_t bch_decode(frame_t received);
    int          syndrome [1:2*BCH_T];
    int          locator  [0:2*BCH_T];
    int          previous [0:2*BCH_T];
    int          saved    [0:2*BCH_T];
    int          length;
    int          shift;
    int          last_discrepancy;
    int          discrepancy;
    int          factor;
    int          value;
    int          term_log [0:2*BCH_T];
    bch_result_t result;

    for (int j = 1; j <= 2 * BCH_T; j += 2) begin
      syndrome[j] = bch_syndrome(received, j);
    end
    for (int j = 2; j <= 2 * BCH_T; j += 2) begin
      syndrome[j] = gf_mul(syndrome[j/2], syndrome[j/2]);
    end

    foreach (locator[k]) begin
      locator[k]  = 0;
      previous[k] = 0;
    end
    locator[0]       = 1;
    previous[0]      = 1;
    length           = 0;
    shift            = 1;
    last_discrepancy = 1;

    for (int n = 0; n < 2 * BCH_T; n++) begin
      discrepancy = syndrome[n+1];
      for (int i = 1; i <= length; i++) begin
        discrepancy ^= gf_mul(locator[i], syndrome[n+1-i]);
      end

      if (discrepancy == 0) begin
        shift += 1;
      end else begin
        saved  = locator;
        factor = gf_div(discrepancy, last_discrepancy);
        for (int k = shift; k <= 2 * BCH_T; k++) begin
          locator[k] ^= gf_mul(factor, previous[k-shift]);
        end
        if (2 * length <= n) begin
          length           = n + 1 - length;
          previous         = saved;
          last_discrepancy = discrepancy;
          shift            = 1;
        end else begin
          shift += 1;
        end
      end
    end

    result.L           = length;
    result.degree      = 0;
    result.roots       = 0;
    result.root_in_seq = 1'b0;
    for (int k = 0; k <= 2 * BCH_T; k++) begin
      if (locator[k] != 0) begin
        result.degree = k;
      end
    end

    // Root at position i means locator(alpha^-(1023-i)) = 0
    if (result.degree <= BCH_T) begin
      for (int k = 0; k <= result.degree; k++) begin
        term_log[k] = (locator[k] == 0) ? -1 : ((gf_log[locator[k]] - (FRAME_BITS - 1) * k) % GF_ORDER + GF_ORDER) % GF_ORDER;
      end
      for (int i = 0; i < FRAME_BITS; i++) begin
        value = 0;
        for (int k = 0; k <= result.degree; k++) begin
          if (term_log[k] >= 0) begin
            value          ^= gf_exp[term_log[k]];
            term_log[k]     = (term_log[k] + k) % GF_ORDER;
          end
        end
        if (value == 0) begin
          result.roots += 1;
          if (i < 8) begin
            result.root_in_seq = 1'b1;
          end
        end
      end
    end

    result.pass_by_length = (result.L <= BCH_T) && (result.roots == result.L);
    result.pass_by_degree = (result.degree <= BCH_T) && (result.roots == result.degree);
    return result;
  endfunction

  // ===========================================================================
  // SEC-DED sequence check
  // ===========================================================================

  function automatic int data_position(int k);
    int positions [8] = '{3, 5, 6, 7, 9, 10, 11, 12};
    return positions[k];
  endfunction

  function automatic logic [HEADER_BITS-1:0] secded_encode(logic [7:0] number);
    logic [3:0] check;
    logic       parity;

    check = '0;
    for (int k = 0; k < 8; k++) begin
      if (number[k]) begin
        check ^= 4'(data_position(k));
      end
    end
    parity = ^{number, check};
    return {parity, check, number};
  endfunction

  // Returns {check_ok, number}, the tag that the dispatcher must produce
  function automatic logic [8:0] secded_decode(logic [HEADER_BITS-1:0] header);
    logic [7:0] number;
    logic [3:0] syndrome;
    logic       overall;

    number   = header[7:0];
    syndrome = header[11:8];
    for (int k = 0; k < 8; k++) begin
      if (number[k]) begin
        syndrome ^= 4'(data_position(k));
      end
    end
    overall = ^header;

    if (!overall) begin
      return {syndrome == 4'd0, number};
    end
    if (syndrome > 4'd12) begin
      return {1'b0, number};
    end
    for (int k = 0; k < 8; k++) begin
      if (int'(syndrome) == data_position(k)) begin
        number[k] = ~number[k];
      end
    end
    return {1'b1, number};
  endfunction

  // ===========================================================================
  // RS(10,8) over GF(2^8)
  // ===========================================================================

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [8:0] shifted;

    product = '0;
    shifted = {1'b0, a};
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product ^= shifted[7:0];
      end
      shifted = shifted << 1;
      if (shifted[8]) begin
        shifted ^= 9'(RS_POLY);
      end
    end
    return product;
  endfunction

  // Generator (x + 1)(x + beta) = x^2 + 3x + 2
  function automatic logic [15:0] rs_check_symbols(logic [63:0] data);
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] feedback;

    high = '0;
    low  = '0;
    for (int i = 0; i < 8; i++) begin
      feedback = data[8*i +: 8] ^ high;
      high     = low ^ gf8_mul(feedback, 8'h03);
      low      = gf8_mul(feedback, 8'h02);
    end
    return {high, low};
  endfunction

  function automatic rs_word_t rs_encode(logic [63:0] data, bit poisoned);
    logic [15:0] check;

    check = rs_check_symbols(data);
    if (poisoned) begin
      check ^= {POISON_SYMBOL, POISON_SYMBOL};
    end
    return {check[7:0], check[15:8], data};
  endfunction

  function automatic line_beat_t line_beat(logic [511:0] line, int beat);
    return {rs_encode(line[128*beat + 64 +: 64], 1'b0), rs_encode(line[128*beat +: 64], 1'b0)};
  endfunction

  // A poisoned line carries zero data and the poison pattern in every check
  // symbol pair.
  function automatic line_beat_t poisoned_beat();
    return {rs_encode('0, 1'b1), rs_encode('0, 1'b1)};
  endfunction

endpackage
