// =============================================================================
// dlx_tb_frame_pkg.sv: testbench frame contents and error plans
// =============================================================================

package dlx_tb_frame_pkg;

  import dlx_tb_code_pkg::*;

  // ===========================================================================
  // Error plan of one transmission
  // ===========================================================================

  typedef enum {
    FAULT_NONE,
    FAULT_RANDOM,
    FAULT_HEADER,
    FAULT_FAIL,
    FAULT_UNIDENT,
    FAULT_MISTAG,
    FAULT_NEIGHBOUR,
    FAULT_CLUSTER
  } fault_kind_e;

  typedef struct {
    fault_kind_e            kind;
    int                     count;
    logic [HEADER_BITS-1:0] header_flips;
    int                     group;
  } fault_t;

  typedef struct {
    frame_t     bits;
    logic [8:0] tag;
    bit         fails;
    int         corrected;
  } transmission_t;

  localparam int FAIL_MIN_ERRORS = 11;
  localparam int FAIL_MAX_ERRORS = 16;
  localparam int DRAW_LIMIT      = 400;
  localparam int CLUSTER_BITS    = 16;

  function automatic fault_t fault(fault_kind_e kind, int count = 0, logic [HEADER_BITS-1:0] header_flips = '0,
                                   int group = 0);
    fault_t result;
    result.kind         = kind;
    result.count        = count;
    result.header_flips = header_flips;
    result.group        = group;
    return result;
  endfunction

  function automatic frame_t random_flips(int count, int low, int high);
    frame_t mask;
    int     position;

    mask = '0;
    for (int k = 0; k < count; k++) begin
      do begin
        position = low + int'($urandom_range(high - low));
      end while (mask[position]);
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [HEADER_BITS-1:0] random_header_flips(int count, int high);
    frame_t mask;
    mask = random_flips(count, 0, high);
    return mask[HEADER_BITS-1:0];
  endfunction

  function automatic logic [HEADER_BITS-1:0] random_check_flips(int count);
    frame_t mask;
    mask = random_flips(count, 8, HEADER_BITS - 1);
    return mask[HEADER_BITS-1:0];
  endfunction

  // Sequence check errors are confined to the check and parity bits (8..12)
  // so that the raw number, which a failing frame claims with, stays true.
  function automatic logic [HEADER_BITS-1:0] mistag_flips(logic [7:0] number, int ahead_min, int ahead_max);
    logic [HEADER_BITS-1:0] header;
    logic [HEADER_BITS-1:0] flips;
    logic [8:0]             tag;
    int                     ahead;

    header = secded_encode(number);
    for (int pattern = 1; pattern < 32; pattern++) begin
      flips = {5'(pattern), 8'h00};
      tag   = secded_decode(header ^ flips);
      ahead = int'(8'(tag[7:0] - number));
      if (tag[8] && ahead >= ahead_min && ahead <= ahead_max) begin
        return flips;
      end
    end
    return '0;
  endfunction

  // ===========================================================================
  // Frame
  // ===========================================================================

  class dlx_tb_frame;

    int             index;
    logic [7:0]     number;
    logic [2:0]     slot_valid;
    bit             line_valid;
    logic [127:0]   command [3];
    logic [511:0]   line;
    frame_t         codeword;

    fault_t         faults [$];
    bit             expect_poison;
    int             sends;
    int             replay_delay;
    bit             replay_pending;
    int         replay_time;
    int         last_send_cycle;
    int         last_beat_cycle;
    int         line_done_cycle;

    function new(int frame_index, logic [7:0] frame_number);
      index       = frame_index;
      number      = frame_number;
      line_valid  = 1'b1;
      slot_valid  = 3'($urandom);
      for (int k = 0; k < 3; k++) begin
        for (int w = 0; w < 4; w++) begin
          command[k][32*w +: 32] = $urandom;
        end
        if (command[k][7:0] == POISON_OPCODE) begin
          command[k][7:0] = 8'h00;
        end
      end
      for (int w = 0; w < 16; w++) begin
        line[32*w +: 32] = $urandom;
      end
    endfunction

    function void encode();
      frame_t info;

      info                         = '0;
      info[7:0]                    = number;
      info[HEADER_BITS-1:0]        = secded_encode(number);
      info[15:13]                  = slot_valid;
      info[16]                     = line_valid;
      info[17]                     = 1'b0;
      for (int k = 0; k < 3; k++) begin
        info[18 + 128*k +: 128] = command[k];
      end
      info[402 +: 512]             = line;
      codeword                     = bch_encode(info);
    endfunction

    function int command_count();
      if (expect_poison) begin
        return 1;
      end
      return int'(slot_valid[0]) + int'(slot_valid[1]) + int'(slot_valid[2]);
    endfunction

    function logic [127:0] expected_command(int position);
      int seen;

      if (expect_poison) begin
        return {112'b0, number, POISON_OPCODE};
      end
      seen = 0;
      for (int k = 0; k < 3; k++) begin
        if (slot_valid[k]) begin
          if (seen == position) begin
            return command[k];
          end
          seen += 1;
        end
      end
      return 'x;
    endfunction

    function bit has_line();
      return line_valid || expect_poison;
    endfunction

    // A failing error plan is drawn again until the bench's own decoder finds
    // a locator of degree at most t with too few roots and none in the number
    // field. Any decoder then fails the frame and claims with its true raw
    // number, whereas a pattern beyond t errors may otherwise miscorrect.
    function transmission_t transmit();
      transmission_t          result;
      fault_t                 plan;
      frame_t                 mask;
      bch_result_t            decoded;
      bit                     accepted;

      plan = (sends < faults.size()) ? faults[sends] : fault(FAULT_NONE);
      sends += 1;

      result.fails     = 1'b0;
      result.corrected = 0;

      case (plan.kind)
        FAULT_NONE: begin
          mask = '0;
        end
        FAULT_RANDOM: begin
          mask             = random_flips(plan.count, 0, FRAME_BITS - 1);
          result.corrected = plan.count;
        end
        FAULT_CLUSTER: begin
          mask             = random_flips(plan.count, CLUSTER_BITS * plan.group, CLUSTER_BITS * (plan.group + 1) - 1);
          result.corrected = plan.count;
        end
        FAULT_HEADER: begin
          mask                   = random_flips(plan.count, HEADER_BITS, FRAME_BITS - 1);
          mask[HEADER_BITS-1:0]  = plan.header_flips;
          result.corrected       = plan.count + $countones(plan.header_flips);
        end
        default: begin
          result.fails = 1'b1;
          accepted     = 1'b0;
          for (int draw = 0; draw < DRAW_LIMIT && !accepted; draw++) begin
            mask = random_flips(FAIL_MIN_ERRORS + int'($urandom_range(FAIL_MAX_ERRORS - FAIL_MIN_ERRORS)),
                                HEADER_BITS, FRAME_BITS - 1);
            case (plan.kind)
              FAULT_UNIDENT:   mask[HEADER_BITS-1:0] = random_check_flips(2);
              FAULT_MISTAG:    mask[HEADER_BITS-1:0] = plan.header_flips;
              FAULT_NEIGHBOUR: mask[0]               = 1'b1;
              default:         mask[HEADER_BITS-1:0] = '0;
            endcase
            decoded  = bch_decode(codeword ^ mask);
            accepted = !decoded.pass_by_length && !decoded.pass_by_degree && decoded.L <= BCH_T
                       && decoded.degree == decoded.L && !decoded.root_in_seq;
          end
          if (!accepted) begin
            $fatal(1, "no failing error pattern found for frame %0d", index);
          end
        end
      endcase

      result.bits = codeword ^ mask;
      result.tag  = secded_decode(result.bits[HEADER_BITS-1:0]);
      return result;
    endfunction

  endclass

endpackage
