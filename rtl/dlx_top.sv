// =============================================================================
// dlx_top.sv: link decoder top level
// =============================================================================

module dlx_top
  import dlx_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  input  logic                     pcs_valid,
  input  logic                     pcs_sof,
  input  logic [BEAT_BITS-1:0]     pcs_data,

  output logic                     mem_line_valid,
  output logic                     mem_line_last,
  output logic [LINE_BEAT-1:0]     mem_line_data,
  input  logic                     mem_line_ready,

  output logic                     mem_cmd_valid,
  output logic [CMD_BITS-1:0]      mem_cmd_data,
  input  logic                     mem_cmd_ready,

  output logic                     lnk_up,
  output logic                     lnk_nak_valid,
  output logic [SEQ_BITS-1:0]      lnk_nak_seq,
  output logic [SEQ_BITS-1:0]      lnk_ack_seq,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  input  logic                     scan_en,
  input  logic [39:0]              scan_in,
  output logic [39:0]              scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_sync;
  logic core_rst_q;
  logic reg_rst_sync;
  logic reg_rst_q;

  dlx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .sync_rst_n (core_rst_sync)
  );

  dlx_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .raw_rst_n  (reg_rst_n),
    .sync_rst_n (reg_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_sync;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst_sync;
  end

  // Scan chains are stitched in layout
  logic [7:0] slice_scan_out [SLICES];

  assign scan_out = '0;

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  logic [SLICES-1:0]       slice_wake;
  logic [SLICES-1:0]       slice_valid;
  logic [SLICES-1:0]       slice_first;
  logic [DECODE_WIDTH-1:0] slice_data [SLICES];
  logic [TAG_BITS-1:0]     slice_tag  [SLICES];
  logic                    event_frame;
  logic                    event_drop;
  logic                    event_down;

  dlx_dispatch u_dispatch (
    .core_clk    (core_clk),
    .rst_n       (core_rst_q),
    .scan_en     (scan_en),
    .pcs_valid   (pcs_valid),
    .pcs_sof     (pcs_sof),
    .pcs_data    (pcs_data),
    .lnk_up      (lnk_up),
    .slice_wake  (slice_wake),
    .slice_valid (slice_valid),
    .slice_first (slice_first),
    .slice_data  (slice_data),
    .slice_tag   (slice_tag),
    .event_frame (event_frame),
    .event_drop  (event_drop),
    .event_down  (event_down)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  logic                        correct_enable;
  logic [SLICES-1:0]           out_valid;
  logic [SLICES-1:0]           out_first;
  logic [SLICES-1:0]           out_last;
  logic [DECODE_WIDTH-1:0]     out_data      [SLICES];
  logic [TAG_BITS-1:0]         out_tag       [SLICES];
  logic [SLICES-1:0]           out_fail;
  logic [ERROR_COUNT_BITS-1:0] out_err_count [SLICES];

  dlx_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8*0+8 +: 8]),
    .scan_out       (slice_scan_out[0]),
    .in_wake        (slice_wake[0]),
    .in_valid       (slice_valid[0]),
    .in_first       (slice_first[0]),
    .in_data        (slice_data[0]),
    .in_tag         (slice_tag[0]),
    .cfg_correct_en (correct_enable),
    .out_valid      (out_valid[0]),
    .out_first      (out_first[0]),
    .out_last       (out_last[0]),
    .out_data       (out_data[0]),
    .out_tag        (out_tag[0]),
    .out_fail       (out_fail[0]),
    .out_err_count  (out_err_count[0])
  );

  dlx_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8*1+8 +: 8]),
    .scan_out       (slice_scan_out[1]),
    .in_wake        (slice_wake[1]),
    .in_valid       (slice_valid[1]),
    .in_first       (slice_first[1]),
    .in_data        (slice_data[1]),
    .in_tag         (slice_tag[1]),
    .cfg_correct_en (correct_enable),
    .out_valid      (out_valid[1]),
    .out_first      (out_first[1]),
    .out_last       (out_last[1]),
    .out_data       (out_data[1]),
    .out_tag        (out_tag[1]),
    .out_fail       (out_fail[1]),
    .out_err_count  (out_err_count[1])
  );

  dlx_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8*2+8 +: 8]),
    .scan_out       (slice_scan_out[2]),
    .in_wake        (slice_wake[2]),
    .in_valid       (slice_valid[2]),
    .in_first       (slice_first[2]),
    .in_data        (slice_data[2]),
    .in_tag         (slice_tag[2]),
    .cfg_correct_en (correct_enable),
    .out_valid      (out_valid[2]),
    .out_first      (out_first[2]),
    .out_last       (out_last[2]),
    .out_data       (out_data[2]),
    .out_tag        (out_tag[2]),
    .out_fail       (out_fail[2]),
    .out_err_count  (out_err_count[2])
  );

  dlx_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8*3+8 +: 8]),
    .scan_out       (slice_scan_out[3]),
    .in_wake        (slice_wake[3]),
    .in_valid       (slice_valid[3]),
    .in_first       (slice_first[3]),
    .in_data        (slice_data[3]),
    .in_tag         (slice_tag[3]),
    .cfg_correct_en (correct_enable),
    .out_valid      (out_valid[3]),
    .out_first      (out_first[3]),
    .out_last       (out_last[3]),
    .out_data       (out_data[3]),
    .out_tag        (out_tag[3]),
    .out_fail       (out_fail[3]),
    .out_err_count  (out_err_count[3])
  );

  // ===========================================================================
  // Reorder and replay
  // ===========================================================================

  logic [SEQ_BITS-1:0]         head;
  logic [SLICES-1:0]           claim_valid;
  logic [SLOT_BITS-1:0]        claim_slot        [SLICES];
  logic [SLICES-1:0]           claim_window;
  logic [SLICES-1:0]           claim_window_next;
  logic [SLICES-1:0]           claim_granted;
  logic [SLICES-1:0]           resolve_valid;
  logic [SLICES-1:0]           resolve_pass;
  logic [SLICES-1:0]           resolve_owner;
  logic [SLOT_BITS-1:0]        resolve_slot      [SLICES];
  logic [SLICES-1:0]           resolve_tag_ok;
  logic [SLOT_BITS-1:0]        resolve_tag_slot  [SLICES];
  logic [SLICES-1:0]           resolve_tag_window;
  logic [SLICES-1:0]           resolve_tag_window_next;
  logic [ERROR_COUNT_BITS-1:0] resolve_err_count [SLICES];
  logic                        release_ready;
  logic                        release_fire;
  logic                        release_poison;
  logic                        record_valid;
  logic [FRAME_BITS-1:0]       record_rows;
  logic                        record_poison;
  logic [SEQ_BITS-1:0]         record_number;
  logic                        record_take;

  dlx_reorder u_reorder (
    .core_clk                (core_clk),
    .rst_n                   (core_rst_q),
    .scan_en                 (scan_en),
    .out_valid               (out_valid),
    .out_first               (out_first),
    .out_last                (out_last),
    .out_data                (out_data),
    .out_tag                 (out_tag),
    .out_fail                (out_fail),
    .out_err_count           (out_err_count),
    .head                    (head),
    .claim_valid             (claim_valid),
    .claim_slot              (claim_slot),
    .claim_window            (claim_window),
    .claim_window_next       (claim_window_next),
    .claim_granted           (claim_granted),
    .resolve_valid           (resolve_valid),
    .resolve_pass            (resolve_pass),
    .resolve_owner           (resolve_owner),
    .resolve_slot            (resolve_slot),
    .resolve_tag_ok          (resolve_tag_ok),
    .resolve_tag_slot        (resolve_tag_slot),
    .resolve_tag_window      (resolve_tag_window),
    .resolve_tag_window_next (resolve_tag_window_next),
    .resolve_err_count       (resolve_err_count),
    .release_ready           (release_ready),
    .release_fire            (release_fire),
    .release_poison          (release_poison),
    .record_valid            (record_valid),
    .record_rows             (record_rows),
    .record_poison           (record_poison),
    .record_number           (record_number),
    .record_take             (record_take)
  );

  logic        link_enable;
  logic [15:0] quiet_cycles;
  logic [15:0] stall_timeout;
  logic [2:0]  count_corrected;
  logic [5:0]  count_bits;
  logic [2:0]  count_failed;
  logic [2:0]  count_unident;
  logic [2:0]  count_discard;
  logic        count_nak;
  logic        count_poison;
  logic        count_released;

  dlx_replay u_replay (
    .core_clk                (core_clk),
    .rst_n                   (core_rst_q),
    .link_enable             (link_enable),
    .quiet_cycles            (quiet_cycles),
    .stall_timeout           (stall_timeout),
    .claim_valid             (claim_valid),
    .claim_slot              (claim_slot),
    .claim_window            (claim_window),
    .claim_window_next       (claim_window_next),
    .claim_granted           (claim_granted),
    .resolve_valid           (resolve_valid),
    .resolve_pass            (resolve_pass),
    .resolve_owner           (resolve_owner),
    .resolve_slot            (resolve_slot),
    .resolve_tag_ok          (resolve_tag_ok),
    .resolve_tag_slot        (resolve_tag_slot),
    .resolve_tag_window      (resolve_tag_window),
    .resolve_tag_window_next (resolve_tag_window_next),
    .resolve_err_count       (resolve_err_count),
    .release_ready           (release_ready),
    .release_fire            (release_fire),
    .release_poison          (release_poison),
    .head                    (head),
    .lnk_up                  (lnk_up),
    .lnk_nak_valid           (lnk_nak_valid),
    .lnk_nak_seq             (lnk_nak_seq),
    .lnk_ack_seq             (lnk_ack_seq),
    .count_corrected         (count_corrected),
    .count_bits              (count_bits),
    .count_failed            (count_failed),
    .count_unident           (count_unident),
    .count_discard           (count_discard),
    .count_nak               (count_nak),
    .count_poison            (count_poison),
    .count_released          (count_released)
  );

  // ===========================================================================
  // Drain
  // ===========================================================================

  dlx_drain u_drain (
    .core_clk       (core_clk),
    .rst_n          (core_rst_q),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_rows    (record_rows),
    .record_poison  (record_poison),
    .record_number  (record_number),
    .record_take    (record_take),
    .mem_line_valid (mem_line_valid),
    .mem_line_last  (mem_line_last),
    .mem_line_data  (mem_line_data),
    .mem_line_ready (mem_line_ready),
    .mem_cmd_valid  (mem_cmd_valid),
    .mem_cmd_data   (mem_cmd_data),
    .mem_cmd_ready  (mem_cmd_ready)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  dlx_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_q),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_q),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .link_enable     (link_enable),
    .correct_enable  (correct_enable),
    .quiet_cycles    (quiet_cycles),
    .stall_timeout   (stall_timeout),
    .lnk_up          (lnk_up),
    .head            (head),
    .lnk_ack_seq     (lnk_ack_seq),
    .event_frame     (event_frame),
    .event_drop      (event_drop),
    .event_down      (event_down),
    .count_corrected (count_corrected),
    .count_bits      (count_bits),
    .count_failed    (count_failed),
    .count_unident   (count_unident),
    .count_discard   (count_discard),
    .count_nak       (count_nak),
    .count_poison    (count_poison),
    .count_released  (count_released)
  );

endmodule
