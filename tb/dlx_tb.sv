// =============================================================================
// dlx_tb.sv: self-checking top-level testbench of the link decoder
// =============================================================================

module dlx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dlx_tb_code_pkg::*;
  import dlx_tb_frame_pkg::*;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  localparam int WIDTH          = dlx_pkg::DECODE_WIDTH;
  localparam int WORDS          = (FRAME_BITS + WIDTH - 1) / WIDTH;
  localparam int BEATS          = 4;
  localparam int SLICES         = 4;
  localparam int WINDOW         = 64;
  localparam int SLICE_SPACING  = (WORDS + SLICES - 1) / SLICES;
  localparam int FRAME_INTERVAL = (SLICE_SPACING > BEATS) ? SLICE_SPACING : BEATS;

  // Slice latency cannot be seen at the ports, so the bench bounds the time
  // from a frame's last beat to its line's last beat instead. The dispatcher
  // feeds the WORDS words only after beat 3 is staged, and the top's other
  // stages come from the stage budgets of the specification: pin, stage and
  // feed (3), then capture, resolve, release read, encode, skid and output
  // register (7), and three more line beats. TOP_PIPELINE must match the
  // depth confirmed for the RTL, or the bound no longer stands for the slice
  // limit.
  localparam int SLICE_LATENCY  = WORDS + 28;
  localparam int TOP_PIPELINE   = 13;
  localparam int LATENCY_BOUND  = WORDS + SLICE_LATENCY + TOP_PIPELINE;

  localparam int  RESET_SETTLE    = 6;
  localparam int  RESET_HOLD      = 10;
  localparam int  REG_HANDSHAKE   = 8;
  localparam int  REG_TIMEOUT     = 100;
  localparam real REG_PERIOD_NS   = 10.0;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real REG_DRIVE_DELAY = 1.0;
  localparam real RESET_OFFSET_NS = 0.2;
  localparam int  FAILURE_PRINTS  = 30;
  localparam int  DEFAULT_STALL   = 300;
  localparam int  DEFAULT_QUIET   = 32;
  localparam int  TX_TIMEOUT      = 4000;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_QUIET    = 16'h0008;
  localparam logic [15:0] ADDR_STALL    = 16'h000C;
  localparam logic [15:0] ADDR_STATUS   = 16'h0010;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0020;

  localparam logic [31:0] ID_VALUE      = 32'h444C_5800;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_0002;
  localparam logic [31:0] QUIET_RESET   = 32'd512;
  localparam logic [31:0] STALL_RESET   = 32'd1024;

  localparam int CNT_FRAMES    = 0;
  localparam int CNT_CORRECTED = 1;
  localparam int CNT_BITS      = 2;
  localparam int CNT_FAILED    = 3;
  localparam int CNT_UNIDENT   = 4;
  localparam int CNT_DISCARD   = 5;
  localparam int CNT_DROP      = 6;
  localparam int CNT_DOWN      = 7;
  localparam int CNT_NAK       = 8;
  localparam int CNT_POISON    = 9;
  localparam int CNT_RELEASED  = 10;
  localparam int COUNTERS      = 11;

  string counter_name [COUNTERS] = '{
    "CNT_FRAMES", "CNT_CORRECTED", "CNT_BITS", "CNT_FAILED", "CNT_UNIDENT", "CNT_DISCARD",
    "CNT_DROP", "CNT_DOWN", "CNT_NAK", "CNT_POISON", "CNT_RELEASED"
  };

  function automatic logic [15:0] counter_address(int counter);
    return ADDR_COUNTERS + 16'(4 * counter);
  endfunction

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         pcs_valid;
  logic         pcs_sof;
  logic [255:0] pcs_data;
  logic         mem_line_valid;
  logic         mem_line_last;
  logic [159:0] mem_line_data;
  logic         mem_line_ready;
  logic         mem_cmd_valid;
  logic [127:0] mem_cmd_data;
  logic         mem_cmd_ready;
  logic         lnk_up;
  logic         lnk_nak_valid;
  logic [7:0]   lnk_nak_seq;
  logic [7:0]   lnk_ack_seq;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  dlx_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .pcs_valid      (pcs_valid),
    .pcs_sof        (pcs_sof),
    .pcs_data       (pcs_data),
    .mem_line_valid (mem_line_valid),
    .mem_line_last  (mem_line_last),
    .mem_line_data  (mem_line_data),
    .mem_line_ready (mem_line_ready),
    .mem_cmd_valid  (mem_cmd_valid),
    .mem_cmd_data   (mem_cmd_data),
    .mem_cmd_ready  (mem_cmd_ready),
    .lnk_up         (lnk_up),
    .lnk_nak_valid  (lnk_nak_valid),
    .lnk_nak_seq    (lnk_nak_seq),
    .lnk_ack_seq    (lnk_ack_seq),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================

  string  test_name;
  real    period_ns;
  real    reg_period_ns;
  int cycle;
  int     failures;

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures += 1;
    if (failures <= FAILURE_PRINTS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end else begin
      $display("BENCH FAIL: too many failures, run stopped");
      finish_run();
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6779;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts off the core grid, so the two domains drift as in silicon
  initial begin
    reg_period_ns = REG_PERIOD_NS;
    reg_clk       = 1'b0;
    #1.37;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  bit     core_in_reset;
  int core_reset_start;
  bit     reg_in_reset;
  bit     link_enabled;
  bit     x_armed;
  bit     scan_window;

  // ===========================================================================
  // Expected counters
  // ===========================================================================

  int expected [COUNTERS];
  bit     counter_known [COUNTERS];
  int     released_base;
  int     poisoned_base;
  int     releases;
  int     poisoned_lines;

  // Released and poisoned counts follow the acknowledges and poisoned lines
  // seen at the ports, from the last clear of those counters.
  function automatic void clear_expected();
    foreach (expected[c]) begin
      expected[c]      = 0;
      counter_known[c] = 1'b1;
    end
    released_base = releases;
    poisoned_base = poisoned_lines;
  endfunction

  // ===========================================================================
  // Transmitter
  // ===========================================================================

  typedef struct {
    logic         sof;
    logic [255:0] data;
    bit           spaced;
  } raw_beat_t;

  // Cycles of beats 1 to 3 after beat 0, within a frame interval
  typedef enum {BEATS_TOGETHER, BEATS_LAST_APART, BEATS_FIRST_APART, BEATS_MIXED} beat_pattern_e;

  dlx_tb_frame session_frames [$];
  dlx_tb_frame old_frames [$];
  int          replay_queue [$];
  raw_beat_t   raw_queue [$];

  int          tx_base;
  int          tx_next;
  int          tx_spacing;
  bit          tx_wait_link_low;
  bit          tx_correct_enable;
  int          tx_timeout;
  int          tx_gap_percent;
  int          tx_timeouts;
  int          tx_window_stalls;
  int      sof_beats;
  frame_t      tx_bits;
  int          tx_beat;
  int      tx_last_sof;
  int          tx_raw_from;
  int          tx_offsets [BEATS];
  beat_pattern_e tx_pattern;

  function automatic dlx_tb_frame new_frame();
    dlx_tb_frame frame;
    frame = new(session_frames.size(), 8'(session_frames.size()));
    frame.encode();
    session_frames.push_back(frame);
    return frame;
  endfunction

  function automatic void add_frames(int count, int max_errors);
    dlx_tb_frame frame;
    for (int k = 0; k < count; k++) begin
      frame = new_frame();
      frame.faults.push_back(fault(FAULT_RANDOM, int'($urandom_range(max_errors))));
    end
  endfunction

  function automatic void push_raw_frame(frame_t bits, int beats);
    raw_beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.sof    = (b == 0);
      beat.data   = bits[256*b +: 256];
      beat.spaced = 1'b1;
      raw_queue.push_back(beat);
    end
  endfunction

  // Copies of a frame sent back to back, bypassing the transmitter's own
  // pick, which would send each number once. The frame counts as sent.
  function automatic void send_copies(dlx_tb_frame frame, int copies);
    transmission_t sent;

    tx_next += int'(frame.sends == 0);
    for (int k = 0; k < copies; k++) begin
      sent                  = frame.transmit();
      frame.last_send_cycle = cycle;
      frame.last_beat_cycle = cycle + BEATS;
      account(sent);
      push_raw_frame(sent.bits, BEATS);
    end
  endfunction

  // One copy of a sent frame, beat 0 driven in a given cycle and the other
  // beats back to back. The transmitter holds the raw queue until then.
  function automatic void send_copy_at(dlx_tb_frame frame, int sof_cycle);
    transmission_t sent;

    check(sof_cycle > cycle && raw_queue.size() == 0 && tx_beat == 0,
          $sformatf("copy of %s due at cycle %0d cannot be placed", frame_label(frame), sof_cycle));
    sent                  = frame.transmit();
    frame.last_send_cycle = sof_cycle;
    frame.last_beat_cycle = sof_cycle + BEATS;
    account(sent);
    tx_raw_from = sof_cycle;
    for (int b = 0; b < BEATS; b++) begin
      raw_queue.push_back('{sof: (b == 0), data: sent.bits[256*b +: 256], spaced: 1'b0});
    end
  endfunction

  function automatic void plan_beats();
    int middle;

    for (int b = 0; b < BEATS; b++) begin
      tx_offsets[b] = b;
    end
    case (tx_pattern)
      BEATS_LAST_APART: begin
        tx_offsets[BEATS-1] = tx_spacing - 1;
      end
      BEATS_FIRST_APART: begin
        for (int b = 1; b < BEATS; b++) begin
          tx_offsets[b] = tx_spacing - BEATS + b;
        end
      end
      BEATS_MIXED: begin
        middle              = tx_spacing - BEATS;
        tx_offsets[1]       = 1 + int'($urandom_range(middle));
        tx_offsets[2]       = tx_offsets[1] + 1 + int'($urandom_range(middle + 1 - tx_offsets[1]));
        tx_offsets[BEATS-1] = tx_spacing - 1;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void schedule_replay(int index, bit by_timeout);
    dlx_tb_frame frame;
    frame = session_frames[index];
    if (!frame.replay_pending) begin
      frame.replay_pending = 1'b1;
      frame.replay_time    = cycle + (by_timeout ? 0 : frame.replay_delay);
      replay_queue.push_back(index);
    end
  endfunction

  function automatic int outstanding();
    return tx_next - tx_base;
  endfunction

  // Index of an outstanding frame with this number, else -1
  function automatic int outstanding_index(logic [7:0] number);
    int distance;
    distance = int'(8'(number - 8'(tx_base)));
    return (distance < outstanding()) ? tx_base + distance : -1;
  endfunction

  function automatic void account(transmission_t sent);
    bit fails;
    fails = sent.fails || (!tx_correct_enable && sent.corrected > 0);
    expected[CNT_FRAMES] += 1;
    if (fails) begin
      expected[CNT_FAILED] += 1;
      if (!sent.tag[8]) begin
        expected[CNT_UNIDENT] += 1;
      end
    end else if (sent.corrected > 0) begin
      expected[CNT_CORRECTED] += 1;
      expected[CNT_BITS]      += sent.corrected;
    end
  endfunction

  task automatic start_frame(int index);
    dlx_tb_frame   frame;
    transmission_t sent;

    frame                 = session_frames[index];
    frame.replay_pending  = 1'b0;
    sent                  = frame.transmit();
    frame.last_send_cycle = cycle;
    frame.last_beat_cycle = cycle + BEATS;
    account(sent);

    tx_bits     = sent.bits;
    tx_beat     = 1;
    tx_last_sof = cycle;
    plan_beats();
    sof_beats  += 1;
    pcs_valid  <= 1'b1;
    pcs_sof    <= 1'b1;
    pcs_data   <= sent.bits[255:0];
  endtask

  function automatic int next_replay();
    int index;
    for (int k = 0; k < replay_queue.size(); k++) begin
      index = replay_queue[k];
      if (index < tx_base) begin
        session_frames[index].replay_pending = 1'b0;
        replay_queue.delete(k);
        k -= 1;
      end else if (session_frames[index].replay_time <= cycle) begin
        replay_queue.delete(k);
        return index;
      end
    end
    return -1;
  endfunction

  task automatic transmitter_step();
    dlx_tb_frame oldest;
    raw_beat_t raw;
    int        index;
    int        distance;

    pcs_valid <= 1'b0;
    pcs_sof   <= 1'b0;

    if (tx_wait_link_low && !lnk_up) begin
      tx_wait_link_low = 1'b0;
    end

    // Acknowledge
    if (!tx_wait_link_low && !core_in_reset && outstanding() > 0) begin
      distance = int'(8'(lnk_ack_seq - 8'(tx_base - 1)));
      if (distance != 0 && distance <= outstanding()) begin
        tx_base += distance;
      end
    end

    // Own time-out on the oldest frame
    if (outstanding() > 0) begin
      oldest = session_frames[tx_base];
      if (!oldest.replay_pending && cycle - oldest.last_send_cycle >= tx_timeout) begin
        schedule_replay(tx_base, 1'b1);
        tx_timeouts += 1;
      end
    end

    // Beats, with idle cycles inside a frame when asked for
    if (tx_beat != 0 && cycle - tx_last_sof < tx_offsets[tx_beat]) begin
      pcs_valid <= 1'b0;
    end else if (tx_beat != 0 && $urandom_range(99) < tx_gap_percent) begin
      pcs_valid <= 1'b0;
    end else if (tx_beat != 0) begin
      pcs_valid <= 1'b1;
      pcs_data  <= tx_bits[256*tx_beat +: 256];
      if (tx_beat == BEATS - 1) begin
        tx_beat = 0;
      end else begin
        tx_beat += 1;
      end
    end else if (raw_queue.size() > 0) begin
      if (cycle >= tx_raw_from && (!raw_queue[0].sof || !raw_queue[0].spaced || cycle - tx_last_sof >= tx_spacing)) begin
        raw        = raw_queue.pop_front();
        pcs_valid <= 1'b1;
        pcs_sof   <= raw.sof;
        pcs_data  <= raw.data;
        if (raw.sof) begin
          tx_last_sof = cycle;
          sof_beats  += 1;
        end
      end
    end else if (lnk_up && !tx_wait_link_low && !core_in_reset && cycle - tx_last_sof >= tx_spacing) begin
      index = next_replay();
      if (index < 0 && tx_next < session_frames.size()) begin
        if (outstanding() < WINDOW) begin
          index    = tx_next;
          tx_next += 1;
        end else begin
          tx_window_stalls += 1;
        end
      end
      if (index >= 0) begin
        start_frame(index);
      end
    end
  endtask

  // ===========================================================================
  // Memory-side sinks and scoreboard
  // ===========================================================================

  typedef enum {READY_ON, READY_OFF, READY_TOGGLE, READY_RANDOM} ready_mode_e;

  ready_mode_e  line_ready_mode;
  ready_mode_e  cmd_ready_mode;
  int           ready_percent;

  bit           line_hold;
  logic [160:0] line_held;
  bit           cmd_hold;
  logic [127:0] cmd_held;

  int           sb_line_index;
  int           sb_line_beat;
  int           sb_cmd_index;
  int           sb_cmd_position;
  int           lines_done;
  int           commands_done;
  int       line_ready_cycles;
  int       line_beats;
  int       cmd_ready_cycles;
  int       cmd_beats;

  bit           latency_check;
  int           latency_min;
  int           latency_max;

  function automatic string frame_label(dlx_tb_frame frame);
    return $sformatf("frame %0d (number %0d, sent %0d times)", frame.index, frame.number, frame.sends);
  endfunction

  // The bounds are tested apart from the frame lookups because the simulator
  // may evaluate every operand of a logical expression, and a lookup past the
  // end of the queue gives a null handle.
  function automatic bit line_skippable(int limit);
    if (sb_line_index >= limit) begin
      return 1'b0;
    end
    return !session_frames[sb_line_index].has_line();
  endfunction

  function automatic bit command_skippable(int limit);
    if (sb_cmd_index >= limit) begin
      return 1'b0;
    end
    return session_frames[sb_cmd_index].command_count() == 0;
  endfunction

  function automatic int released_limit();
    return (tx_base < session_frames.size()) ? tx_base : session_frames.size();
  endfunction

  function automatic void skip_lineless();
    while (line_skippable(released_limit())) begin
      sb_line_index += 1;
    end
  endfunction

  function automatic void skip_commandless();
    while (command_skippable(released_limit())) begin
      sb_cmd_index += 1;
    end
  endfunction

  function automatic void line_transfer(line_beat_t data, logic last);
    dlx_tb_frame frame;
    int          latency;

    while (line_skippable(session_frames.size())) begin
      sb_line_index += 1;
    end
    if (sb_line_index >= session_frames.size()) begin
      fail($sformatf("line beat %h with no frame expected", data));
      return;
    end

    frame = session_frames[sb_line_index];
    if (frame.expect_poison) begin
      check(data == poisoned_beat(),
            $sformatf("line beat %0d of %s: expected the poisoned beat %h, got %h", sb_line_beat, frame_label(frame),
                      poisoned_beat(), data));
    end else if (data != line_beat(frame.line, sb_line_beat)) begin
      fail($sformatf("line beat %0d of %s: expected %h, got %h", sb_line_beat, frame_label(frame),
                     line_beat(frame.line, sb_line_beat), data));
    end
    check(last == (sb_line_beat == BEATS - 1),
          $sformatf("mem_line_last = %0b on beat %0d of %s", last, sb_line_beat, frame_label(frame)));

    sb_line_beat += 1;
    if (sb_line_beat == BEATS) begin
      frame.line_done_cycle = cycle;
      lines_done           += 1;
      poisoned_lines       += int'(frame.expect_poison);
      sb_line_beat          = 0;
      sb_line_index        += 1;
      if (latency_check && frame.sends == 1) begin
        latency     = cycle - frame.last_beat_cycle;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        check(latency <= LATENCY_BOUND,
              $sformatf("%s took %0d cycles from its last beat to its line, bound %0d",
                        frame_label(frame), latency, LATENCY_BOUND));
      end
    end
  endfunction

  function automatic void command_transfer(logic [127:0] data);
    dlx_tb_frame frame;

    while (command_skippable(session_frames.size())) begin
      sb_cmd_index += 1;
    end
    if (sb_cmd_index >= session_frames.size()) begin
      fail($sformatf("command %h with no frame expected", data));
      return;
    end

    frame = session_frames[sb_cmd_index];
    if (data != frame.expected_command(sb_cmd_position)) begin
      fail($sformatf("command %0d of %s: expected %h, got %h", sb_cmd_position, frame_label(frame),
                     frame.expected_command(sb_cmd_position), data));
    end
    commands_done   += 1;
    sb_cmd_position += 1;
    if (sb_cmd_position == frame.command_count()) begin
      sb_cmd_position = 0;
      sb_cmd_index   += 1;
    end
  endfunction

  function automatic logic next_ready(ready_mode_e mode, logic current);
    case (mode)
      READY_ON:     return 1'b1;
      READY_OFF:    return 1'b0;
      READY_TOGGLE: return ~current;
      default:      return ($urandom_range(99) < ready_percent);
    endcase
  endfunction

  task automatic sink_step();
    bit in_reset_window;

    // No stream rules in shift mode
    if (scan_window) begin
      line_hold       = 1'b0;
      cmd_hold        = 1'b0;
      mem_line_ready <= next_ready(line_ready_mode, mem_line_ready);
      mem_cmd_ready  <= next_ready(cmd_ready_mode, mem_cmd_ready);
      return;
    end

    in_reset_window = core_in_reset;

    // Stream rules: valid and data hold until taken
    if (line_hold && !in_reset_window) begin
      check(mem_line_valid === 1'b1 && {mem_line_last, mem_line_data} === line_held,
            "line stream dropped or changed a beat that was not taken");
    end
    if (cmd_hold && !in_reset_window) begin
      check(mem_cmd_valid === 1'b1 && mem_cmd_data === cmd_held,
            "command stream dropped or changed a command that was not taken");
    end
    line_hold = mem_line_valid && !mem_line_ready;
    line_held = {mem_line_last, mem_line_data};
    cmd_hold  = mem_cmd_valid && !mem_cmd_ready;
    cmd_held  = mem_cmd_data;

    // Transfers
    line_ready_cycles += int'(mem_line_ready);
    cmd_ready_cycles  += int'(mem_cmd_ready);
    if (mem_line_valid && mem_line_ready) begin
      line_beats += 1;
      if (in_reset_window) begin
        check(cycle - core_reset_start < RESET_SETTLE, "line beat sent during core reset");
      end else begin
        line_transfer(mem_line_data, mem_line_last);
      end
    end
    if (mem_cmd_valid && mem_cmd_ready) begin
      cmd_beats += 1;
      if (in_reset_window) begin
        check(cycle - core_reset_start < RESET_SETTLE, "command sent during core reset");
      end else begin
        command_transfer(mem_cmd_data);
      end
    end

    mem_line_ready <= next_ready(line_ready_mode, mem_line_ready);
    mem_cmd_ready  <= next_ready(cmd_ready_mode, mem_cmd_ready);
  endtask

  // ===========================================================================
  // Link monitor
  // ===========================================================================

  logic [7:0] ack_last;
  int         naks;
  int         nak_count [256];
  int     nak_last_cycle [256];
  bit         link_was_up;
  int     link_rise_cycle;
  bit         nak_since_reset;

  task automatic link_monitor_step();
    int distance;

    if (scan_window) begin
      link_was_up = 1'b0;
      return;
    end

    if (x_armed && $isunknown({mem_line_valid, mem_line_last, mem_cmd_valid, lnk_up, lnk_nak_valid,
                                lnk_nak_seq, lnk_ack_seq, scan_out})) begin
      fail("control output unknown after reset");
    end
    if (x_armed && ((mem_line_valid === 1'b1 && $isunknown(mem_line_data))
                    || (mem_cmd_valid === 1'b1 && $isunknown(mem_cmd_data)))) begin
      fail("stream data unknown while valid");
    end

    if (core_in_reset) begin
      if (cycle - core_reset_start >= RESET_SETTLE) begin
        check(lnk_up == 1'b0 && lnk_nak_valid == 1'b0 && lnk_nak_seq == 8'd0 && lnk_ack_seq == 8'd255
              && mem_line_valid == 1'b0 && mem_cmd_valid == 1'b0,
              $sformatf("outputs not at reset values during core reset (lnk_up %0b nak %0b ack %0d line %0b cmd %0b)",
                        lnk_up, lnk_nak_valid, lnk_ack_seq, mem_line_valid, mem_cmd_valid));
      end
      link_was_up = 1'b0;
      return;
    end

    // lnk_up only after LINK_EN, and only a core reset takes it down
    if (lnk_up && !link_was_up) begin
      check(link_enabled, "lnk_up rose without CTRL.LINK_EN");
      link_rise_cycle = cycle;
    end
    if (!lnk_up && link_was_up) begin
      fail("lnk_up fell without a core reset");
    end
    link_was_up = lnk_up;

    // Acknowledge moves by one release at a time, over sent numbers only
    if (lnk_ack_seq != ack_last) begin
      check(lnk_ack_seq == 8'(ack_last + 1),
            $sformatf("lnk_ack_seq jumped from %0d to %0d", ack_last, lnk_ack_seq));
      distance = int'(8'(lnk_ack_seq - 8'(tx_base - 1)));
      check(distance <= outstanding(),
            $sformatf("lnk_ack_seq = %0d acknowledges a number not sent (oldest unacknowledged %0d, %0d outstanding)",
                      lnk_ack_seq, 8'(tx_base), outstanding()));
      ack_last  = lnk_ack_seq;
      releases += 1;
    end

    // NAK number before the first NAK
    if (!lnk_nak_valid && !nak_since_reset) begin
      check(lnk_nak_seq == 8'd0, $sformatf("lnk_nak_seq = %0d before the first NAK after reset", lnk_nak_seq));
    end

    // NAKs stay inside the window and reach the transmitter
    if (lnk_nak_valid) begin
      nak_since_reset              = 1'b1;
      naks                        += 1;
      nak_count[lnk_nak_seq]      += 1;
      nak_last_cycle[lnk_nak_seq]  = cycle;
      expected[CNT_NAK]           += 1;
      distance = int'(8'(lnk_nak_seq - 8'(ack_last + 1)));
      check(distance < WINDOW,
            $sformatf("NAK of %0d outside the window (last acknowledged %0d)", lnk_nak_seq, ack_last));
      if (!tx_wait_link_low && outstanding_index(lnk_nak_seq) >= 0) begin
        schedule_replay(outstanding_index(lnk_nak_seq), 1'b0);
      end
    end
  endtask

  // ===========================================================================
  // Core clock process
  // ===========================================================================

  // One process in a fixed order (monitor, sinks, transmitter) avoids races on
  // the bench's own state between processes woken by the same edge.
  always @(posedge core_clk) begin
    steady_step();
    link_monitor_step();
    sink_step();
    transmitter_step();
    cycle += 1;
  end

  // ===========================================================================
  // Steady full-rate stretch
  // ===========================================================================

  // The power checks average the workload run over the stretch in which frames
  // enter every FRAME_INTERVAL cycles and the slices and the reorder buffer are
  // at steady occupancy: from the edge at which the core takes the first beat
  // of its STEADY_FIRST-th frame after reset to the edge of its STEADY_LAST-th,
  // counted from 0. The workload run prints both times as figures.
  localparam int STEADY_FIRST = 300;
  localparam int STEADY_LAST  = 1100;

  int  steady_sofs;
  real steady_from_ns;
  real steady_to_ns;
  int  steady_sof_cycle[$];

  task automatic steady_step();
    if (core_rst_n === 1'b1 && pcs_valid === 1'b1 && pcs_sof === 1'b1) begin
      if (steady_sofs == STEADY_FIRST) begin
        steady_from_ns = $realtime;
      end
      if (steady_sofs == STEADY_LAST) begin
        steady_to_ns = $realtime;
      end
      if (steady_sofs >= STEADY_FIRST && steady_sofs <= STEADY_LAST) begin
        steady_sof_cycle.push_back(cycle);
      end
      steady_sofs += 1;
    end
  endtask

  // Frames sent and not yet delivered as a line at a given cycle
  function automatic int frames_in_flight(int at_cycle);
    int count = 0;
    foreach (session_frames[k]) begin
      count += int'(session_frames[k].last_send_cycle < at_cycle && session_frames[k].line_done_cycle >= at_cycle);
    end
    return count;
  endfunction

  // ===========================================================================
  // Register port
  // ===========================================================================

  int reg_req_cycle;
  int reg_ack_cycle;
  int     reg_edges;
  int     reg_reset_edges;
  bit     reg_armed;

  always @(posedge reg_clk) begin
    reg_edges      += 1;
    reg_reset_edges = reg_in_reset ? reg_reset_edges + 1 : 0;
    if (!scan_window) begin
      if (reg_reset_edges > RESET_SETTLE) begin
        check(reg_ack == 1'b0 && reg_rdata == 32'd0, "reg_ack or reg_rdata not cleared during register reset");
        reg_armed = 1'b1;
      end
      if (reg_armed && reg_ack === 1'b0) begin
        check(reg_rdata === 32'd0, $sformatf("reg_rdata = %h while reg_ack is 0", reg_rdata));
      end
      if (x_armed && !reg_in_reset && $isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end
    end
  end

  // Rises of reg_ack, with the reg_clk edge that launched each
  real reg_ack_rise_ns;
  int  reg_ack_rise_edge;
  int  reg_ack_rises;

  always @(posedge reg_ack) begin
    reg_ack_rise_ns   = $realtime;
    reg_ack_rise_edge = reg_edges;
    reg_ack_rises    += 1;
  end

  // A reset of the register domain ends the access at once, as the far side
  // of the port would, and reports that the access did not complete. The
  // handshake bound counts from the edge that first samples the request, one
  // edge after it is driven, and the bench sees the acknowledge one edge
  // after it rises.
  bit     reg_lenient;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    bit lenient;

    completed = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    #(REG_DRIVE_DELAY);
    reg_we        = write;
    reg_addr      = address;
    reg_wdata     = data;
    reg_req       = 1'b1;
    reg_req_cycle = cycle;
    lenient        = reg_lenient || core_in_reset;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited += 1;
      if (reg_in_reset) begin
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for access to %h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data     = reg_rdata;
    reg_ack_cycle = cycle;
    #(REG_DRIVE_DELAY);
    reg_req       = 1'b0;
    check(lenient || waited <= REG_HANDSHAKE + 2,
          $sformatf("reg_ack rose %0d reg_clk cycles after the request to %h", waited, address));

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited += 1;
      if (reg_in_reset) begin
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    check(lenient || waited <= REG_HANDSHAKE + 2,
          $sformatf("reg_ack fell %0d reg_clk cycles after the request fell, access to %h", waited, address));
    completed = 1'b1;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_access(1'b1, address, data, unused, completed);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void session_restart();
    old_frames = session_frames;
    session_frames.delete();
    replay_queue.delete();
    tx_base          = 0;
    tx_next          = 0;
    tx_wait_link_low = 1'b1;
    sb_line_index    = 0;
    sb_line_beat     = 0;
    sb_cmd_index     = 0;
    sb_cmd_position  = 0;
    ack_last         = 8'd255;
    releases         = 0;
    poisoned_lines   = 0;
    foreach (nak_count[n]) begin
      nak_count[n] = 0;
    end
    clear_expected();
  endfunction

  // Reset edges fall 0.2 ns after a clock edge, clear of both clock edges
  // at the functional period.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(RESET_OFFSET_NS);
    core_reset_fall();
  endtask

  function automatic void core_reset_fall();
    core_rst_n       = 1'b0;
    core_in_reset    = 1'b1;
    core_reset_start = cycle;
    link_enabled     = 1'b0;
    nak_since_reset  = 1'b0;
    session_restart();
  endfunction

  task automatic core_reset_release();
    @(posedge core_clk);
    #(RESET_OFFSET_NS);
    core_rst_n    = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic reg_reset_assert();
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n    = 1'b0;
    reg_req      = 1'b0;
    reg_in_reset = 1'b1;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n    = 1'b1;
    reg_in_reset = 1'b0;
  endtask

  task automatic enable_link(int quiet, int stall);
    int waited;

    reg_write(ADDR_QUIET, 32'(quiet));
    reg_write(ADDR_STALL, 32'(stall));
    link_enabled = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    waited = 0;
    while (!link_was_up && waited < quiet + 4000) begin
      @(posedge core_clk);
      waited += 1;
    end
    check(link_was_up, "lnk_up did not rise after CTRL.LINK_EN");
  endtask

  function automatic bit drained();
    skip_lineless();
    skip_commandless();
    return tx_next == session_frames.size() && tx_base == tx_next && raw_queue.size() == 0 && tx_beat == 0
           && sb_line_index == session_frames.size() && sb_cmd_index == session_frames.size();
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge core_clk);
      waited += 1;
    end
    if (!drained()) begin
      fail($sformatf("%s: not drained after %0d cycles (frames %0d, sent %0d, acknowledged up to %0d, line at %0d, commands at %0d)",
                     what, limit, session_frames.size(), tx_next, tx_base, sb_line_index, sb_cmd_index));
    end
    core_cycles(8);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    expected[CNT_RELEASED] = releases - released_base;
    expected[CNT_POISON]   = poisoned_lines - poisoned_base;
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_known[c]) begin
        reg_read(counter_address(c), value);
        check(int'(value) == expected[c],
              $sformatf("%s: %s = %0d, expected %0d", where, counter_name[c], value, expected[c]));
      end
    end
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    check(value[0] == lnk_up && value[23:16] == ack_last && value[15:8] == 8'(ack_last + 1),
          $sformatf("%s: STATUS = %h, expected lnk_up %0b, head %0d, ack %0d", where, value, lnk_up,
                    8'(ack_last + 1), ack_last));
  endtask

  // Each counter cleared by its own write only
  task automatic clear_each_counter(string where);
    logic [31:0] value;

    expected[CNT_RELEASED] = releases - released_base;
    expected[CNT_POISON]   = poisoned_lines - poisoned_base;
    for (int c = 0; c < COUNTERS; c++) begin
      reg_write(counter_address(c), 32'h0000_5A5A);
      expected[c]   = 0;
      released_base = (c == CNT_RELEASED) ? releases : released_base;
      poisoned_base = (c == CNT_POISON) ? poisoned_lines : poisoned_base;
      reg_read(counter_address(c), value);
      check(value == 32'd0, $sformatf("%s: %s = %0d after its clearing write", where, counter_name[c], value));
      if (c + 1 < COUNTERS) begin
        reg_read(counter_address(c + 1), value);
        check(int'(value) == expected[c + 1], $sformatf("%s: %s = %0d after a write to %s, expected %0d", where,
                                                        counter_name[c + 1], value, counter_name[c], expected[c + 1]));
      end
    end
  endtask

  task automatic wait_transmitter_idle();
    while (!(tx_next == session_frames.size() && tx_beat == 0 && raw_queue.size() == 0)) @(posedge core_clk);
  endtask

  task automatic clear_counters();
    for (int c = 0; c < COUNTERS; c++) begin
      reg_write(counter_address(c), 32'hFFFF_FFFF);
    end
    clear_expected();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained full rate with corrected errors in every frame
  task automatic test_workload();
    localparam int FRAMES = 1200;
    localparam int FIRST  = 100;
    localparam int LAST   = FRAMES - 50;
    real           cycles_per_frame;

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    latency_check = 1'b1;
    add_frames(FRAMES, BCH_T);
    foreach (session_frames[k]) begin
      session_frames[k].line_valid = 1'b1;
      session_frames[k].encode();
    end
    wait_drained(FRAMES * FRAME_INTERVAL * 2 + 2000, "workload");

    cycles_per_frame = real'(session_frames[LAST].line_done_cycle - session_frames[FIRST].line_done_cycle)
                       / real'(LAST - FIRST);
    $display("latency from last beat to last line beat: %0d to %0d cycles, bound %0d", latency_min, latency_max,
             LATENCY_BOUND);
    $display("FIGURE cycles_per_frame %.3f", cycles_per_frame);
    check(cycles_per_frame <= real'(FRAME_INTERVAL),
          $sformatf("%.3f cycles per frame, limit %0d", cycles_per_frame, FRAME_INTERVAL));
    check(tx_window_stalls == 0, $sformatf("transmitter waited on the window %0d times", tx_window_stalls));
    check_steady_stretch();
    check_counters("workload");
  endtask

  // The stretch must hold what the power checks take it for: every frame in it
  // entered FRAME_INTERVAL cycles after the one before and was sent once, and
  // as many frames were in flight when it closed as when it opened.
  task automatic check_steady_stretch();
    int gaps = 0;
    int resent = 0;
    int open_flight;
    int close_flight;

    check(steady_sof_cycle.size() == STEADY_LAST - STEADY_FIRST + 1,
          $sformatf("steady stretch: %0d first beats seen, expected %0d", steady_sof_cycle.size(),
                    STEADY_LAST - STEADY_FIRST + 1));
    for (int k = 1; k < steady_sof_cycle.size(); k++) begin
      gaps += int'(steady_sof_cycle[k] - steady_sof_cycle[k - 1] != FRAME_INTERVAL);
    end
    for (int k = STEADY_FIRST; k <= STEADY_LAST && k < session_frames.size(); k++) begin
      resent += int'(session_frames[k].sends != 1);
    end
    open_flight  = frames_in_flight(steady_sof_cycle[0]);
    close_flight = frames_in_flight(steady_sof_cycle[$]);
    $display("steady stretch: frames %0d to %0d, %0d frames in flight at its start and %0d at its end",
             STEADY_FIRST, STEADY_LAST, open_flight, close_flight);
    check(gaps == 0, $sformatf("steady stretch: %0d frames did not follow %0d cycles after the one before", gaps,
                               FRAME_INTERVAL));
    check(resent == 0, $sformatf("steady stretch: %0d frames were sent more than once", resent));
    check(open_flight > 0 && (open_flight - close_flight <= 1 && close_flight - open_flight <= 1),
          $sformatf("steady stretch: %0d frames in flight at its start and %0d at its end", open_flight,
                    close_flight));
    $display("FIGURE full_rate_from_ns %.3f", steady_from_ns);
    $display("FIGURE full_rate_to_ns %.3f", steady_to_ns);
  endtask

  // Error group at one lane of a random word
  function automatic int cluster_group(int lane);
    int group;
    do begin
      group = int'($urandom_range(WORDS - 1)) * (WIDTH / CLUSTER_BITS) + lane;
    end while (CLUSTER_BITS * group < HEADER_BITS || CLUSTER_BITS * (group + 1) > FRAME_BITS);
    return group;
  endfunction

  // Correctable, failing, mistagged, poisoned and unidentified frames
  task automatic test_errors();
    dlx_tb_frame frame;
    int          first;
    int          target;
    int          earlier_naks;
    int          naks_before [$];

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);

    // 0 to 10 errors, header errors in correctable frames
    for (int errors = 0; errors <= BCH_T; errors++) begin
      repeat (2) begin
        frame = new_frame();
        frame.faults.push_back(fault(FAULT_RANDOM, errors));
      end
    end
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_HEADER, 0, random_header_flips(2, HEADER_BITS - 1)));
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_HEADER, 8, random_header_flips(2, 7)));
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_HEADER, 0, random_header_flips(3, HEADER_BITS - 1)));
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_HEADER, 7, random_header_flips(3, 7)));

    // Eight to ten errors in one 16-bit group, every lane, every slice
    for (int lane = 0; lane < WIDTH / CLUSTER_BITS; lane++) begin
      for (int k = 0; k < 2 * SLICES; k++) begin
        frame = new_frame();
        frame.faults.push_back(fault(FAULT_CLUSTER, 8 + k % 3, '0, cluster_group(lane)));
      end
    end
    wait_drained(3000, "correctable frames");
    check(naks == 0, $sformatf("%0d NAKs for correctable frames", naks));
    check_counters("correctable frames");

    // Single failures, then four in a row
    first = session_frames.size();
    for (int k = 0; k < 10; k++) begin
      frame = new_frame();
      if (k == 1 || k >= 5 && k <= 8) begin
        frame.faults.push_back(fault(FAULT_FAIL));
      end
    end
    wait_drained(3000, "single failures");
    for (int k = first; k < first + 10; k++) begin
      check(nak_count[session_frames[k].number] == session_frames[k].sends - 1,
            $sformatf("%s drew %0d NAKs", frame_label(session_frames[k]), nak_count[session_frames[k].number]));
    end
    check_counters("single failures");

    // Miscorrected tag inside the window
    while (mistag_flips(8'(session_frames.size()), 16, 40) == '0) begin
      add_frames(1, 0);
    end
    first  = session_frames.size();
    frame  = new_frame();
    frame.faults.push_back(fault(FAULT_MISTAG, 0, mistag_flips(frame.number, 16, 40)));
    target = int'(secded_decode(frame.codeword[HEADER_BITS-1:0] ^ frame.faults[0].header_flips)) & 255;
    earlier_naks = nak_count[target];
    add_frames(5, 2);
    wait_drained(DEFAULT_STALL * 3 + 3000, "miscorrected tag in window");
    check(nak_count[target] - earlier_naks == 1, $sformatf("miscorrected tag %0d drew %0d NAKs, expected 1", target, nak_count[target]));
    check(nak_count[session_frames[first].number] == 1,
          $sformatf("frame %0d behind a miscorrected tag drew %0d NAKs, expected 1 from the stall timer", first,
                    nak_count[session_frames[first].number]));
    add_frames(40, 2);
    wait_drained(3000, "frames after miscorrected tag");
    check_counters("miscorrected tag in window");

    // Miscorrected tag outside the window
    while (mistag_flips(8'(session_frames.size()), 64, 255) == '0) begin
      add_frames(1, 0);
    end
    first  = session_frames.size();
    frame  = new_frame();
    frame.faults.push_back(fault(FAULT_MISTAG, 0, mistag_flips(frame.number, 64, 255)));
    target = int'(secded_decode(frame.codeword[HEADER_BITS-1:0] ^ frame.faults[0].header_flips)) & 255;
    earlier_naks = nak_count[target];
    add_frames(5, 2);
    wait_drained(DEFAULT_STALL * 3 + 3000, "miscorrected tag out of window");
    check(nak_count[target] == earlier_naks,
          $sformatf("out-of-window tag %0d drew %0d NAKs", target, nak_count[target] - earlier_naks));
    check_counters("miscorrected tag out of window");

    // Fourth failure and poison
    frame = new_frame();
    repeat (4) begin
      frame.faults.push_back(fault(FAULT_FAIL));
    end
    frame.expect_poison = 1'b1;
    first = frame.index;
    add_frames(6, 3);
    wait_drained(3000, "fourth failure");
    check(nak_count[session_frames[first].number] == 3,
          $sformatf("poisoned frame %0d drew %0d NAKs, expected 3", first, nak_count[session_frames[first].number]));
    check(poisoned_lines == 1, $sformatf("%0d poisoned lines, expected 1", poisoned_lines));

    // Poison waits for a later number
    frame = new_frame();
    repeat (6) begin
      frame.faults.push_back(fault(FAULT_FAIL));
    end
    frame.expect_poison = 1'b1;
    earlier_naks        = nak_count[frame.number];
    while (!(nak_count[frame.number] - earlier_naks == 4)) @(posedge core_clk);
    frame.replay_delay = 300;
    while (!(nak_count[frame.number] - earlier_naks == 5)) @(posedge core_clk);
    add_frames(3, 2);
    wait_drained(3000, "failures with no later number");
    check(nak_count[frame.number] - earlier_naks == 5 && frame.sends == 6,
          $sformatf("%s drew %0d NAKs before poison, expected 5 and six sends", frame_label(frame),
                    nak_count[frame.number] - earlier_naks));
    check(poisoned_lines == 2, $sformatf("%0d poisoned lines, expected 2", poisoned_lines));

    // Failures at one slice's own rate
    tx_spacing = WORDS;
    first      = session_frames.size();
    for (int k = 0; k < 24; k++) begin
      frame = new_frame();
      if (k % 5 == 3) begin
        frame.faults.push_back(fault(FAULT_FAIL));
      end else begin
        frame.faults.push_back(fault(FAULT_RANDOM, int'($urandom_range(4))));
      end
      naks_before.push_back(nak_count[frame.number]);
    end
    wait_drained(3000, "failures at the slice rate");
    tx_spacing = FRAME_INTERVAL;
    for (int k = 0; k < 24; k++) begin
      frame = session_frames[first + k];
      check(nak_count[frame.number] - naks_before[k] == int'(k % 5 == 3),
            $sformatf("%s at the slice rate drew %0d NAKs", frame_label(frame),
                      nak_count[frame.number] - naks_before[k]));
    end

    // Failures resolving among back-to-back releases. A spacing of five
    // cycles walks their phase against the releases, and neither timer may
    // stand in for a lost charge.
    reg_write(ADDR_STALL, 32'h0000_FFFF);
    tx_timeout      = 100000;
    line_ready_mode = READY_OFF;
    cmd_ready_mode  = READY_OFF;
    add_frames(40, 2);
    wait_transmitter_idle();
    core_cycles(100);

    tx_spacing = 5;
    first      = session_frames.size();
    naks_before.delete();
    for (int k = 0; k < 20; k++) begin
      frame = new_frame();
      frame.faults.push_back(fault(FAULT_FAIL));
      naks_before.push_back(nak_count[frame.number]);
    end
    core_cycles(50);
    line_ready_mode = READY_ON;
    cmd_ready_mode  = READY_ON;
    wait_drained(4000, "failures among releases");
    tx_spacing = FRAME_INTERVAL;
    tx_timeout = TX_TIMEOUT;
    reg_write(ADDR_STALL, 32'(DEFAULT_STALL));
    for (int k = 0; k < 20; k++) begin
      frame = session_frames[first + k];
      check(nak_count[frame.number] - naks_before[k] == 1,
            $sformatf("%s failing among releases drew %0d NAKs", frame_label(frame),
                      nak_count[frame.number] - naks_before[k]));
    end

    // Unidentified failures reach poison through the stall timer
    frame = new_frame();
    repeat (8) begin
      frame.faults.push_back(fault(FAULT_UNIDENT));
    end
    frame.expect_poison = 1'b1;
    first = frame.index;
    add_frames(6, 3);
    wait_drained(DEFAULT_STALL * 6 + 3000, "unidentified failures");
    check(nak_count[session_frames[first].number] == 3,
          $sformatf("unidentified frame %0d drew %0d NAKs from the stall timer, expected 3", first,
                    nak_count[session_frames[first].number]));
    check(session_frames[first].sends == 4,
          $sformatf("unidentified frame %0d sent %0d times, expected 4", first, session_frames[first].sends));

    check(releases == session_frames.size(), $sformatf("%0d releases for %0d frames", releases, session_frames.size()));
    check_counters("errors");
    check_status("errors");
    clear_each_counter("errors");
    check(tx_timeouts == 0, $sformatf("transmitter timed out %0d times", tx_timeouts));
  endtask

  // Ready toggling and random on both streams
  task automatic backpressure_phase(ready_mode_e line_mode, ready_mode_e cmd_mode, int percent, bit all_commands,
                                    string what);
    localparam int FRAMES = 160;
    int            first;
    int        start_cycle;
    int        ready_start;
    int        beats_start;
    real           used;
    bit            line_bound;
    string         stream;

    line_ready_mode = line_mode;
    cmd_ready_mode  = cmd_mode;
    ready_percent   = percent;
    first           = session_frames.size();
    add_frames(FRAMES, 4);
    for (int k = first; k < session_frames.size(); k++) begin
      session_frames[k].line_valid = 1'b1;
      if (all_commands) begin
        session_frames[k].slot_valid = 3'b111;
      end
      session_frames[k].encode();
    end

    // Measure over the middle of the phase, where a backlog stands
    line_bound = (line_mode != READY_ON);
    while (!(sb_line_index >= first + 40)) @(posedge core_clk);
    start_cycle = cycle;
    ready_start = line_bound ? line_ready_cycles : cmd_ready_cycles;
    beats_start = line_bound ? line_beats : cmd_beats;
    while (!(sb_line_index >= first + FRAMES - 30)) @(posedge core_clk);
    used = real'((line_bound ? line_beats : cmd_beats) - beats_start)
           / real'((line_bound ? line_ready_cycles : cmd_ready_cycles) - ready_start);
    stream = line_bound ? "line beat" : "command";
    $display("%s: %.3f of ready cycles carried a %s over %0d cycles", what, used, stream, cycle - start_cycle);
    check(used >= ((line_mode == READY_RANDOM || cmd_mode == READY_RANDOM) ? 0.90 : 0.98),
          $sformatf("%s: only %.3f of ready cycles used", what, used));
    wait_drained(FRAMES * 40, what);
  endtask

  task automatic test_backpressure();
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    backpressure_phase(READY_TOGGLE, READY_ON,     0,  1'b0, "line ready toggling");
    backpressure_phase(READY_ON,     READY_TOGGLE, 0,  1'b1, "command ready toggling");
    backpressure_phase(READY_TOGGLE, READY_TOGGLE, 0,  1'b1, "both toggling");
    backpressure_phase(READY_RANDOM, READY_RANDOM, 60, 1'b0, "both random at 60%");
    backpressure_phase(READY_RANDOM, READY_RANDOM, 30, 1'b1, "both random at 30%");
    line_ready_mode = READY_ON;
    cmd_ready_mode  = READY_ON;
    check_counters("backpressure");
  endtask

  // Core reset alone in mid-traffic, twice
  task automatic test_core_reset();
    logic [31:0] data;
    int      release_cycle;
    int          start;

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(300, 4);
    while (!(tx_next >= 120)) @(posedge core_clk);

    // An access during reset waits for the end of reset
    core_reset_assert();
    core_cycles(RESET_SETTLE + 2);
    fork
      begin
        reg_read(ADDR_QUIET, data);
        check(data == QUIET_RESET, $sformatf("QUIET read across core reset = %0d, expected %0d", data, QUIET_RESET));
      end
      begin
        core_cycles(150);
        release_cycle = cycle;
        core_reset_release();
      end
    join
    check(reg_ack_cycle > release_cycle,
          $sformatf("access acknowledged at cycle %0d, during core reset that ended at %0d", reg_ack_cycle, release_cycle));
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after core reset");
    reg_expect(ADDR_STALL, STALL_RESET, "STALL_TIMEOUT after core reset");
    reg_expect(ADDR_STATUS, 32'h00FF_0000, "STATUS after core reset");

    // Firmware restores the quiet time and enables the link, and the first
    // frame goes out in the first cycle that lnk_up allows
    add_frames(150, 4);
    core_cycles(600);
    check(!lnk_up, "lnk_up rose before CTRL.LINK_EN");
    enable_link(200, DEFAULT_STALL);
    wait_drained(6000, "traffic after first core reset");
    check(session_frames[0].last_send_cycle == link_rise_cycle,
          $sformatf("first frame sent at cycle %0d, lnk_up seen at %0d", session_frames[0].last_send_cycle,
                    link_rise_cycle));
    check_counters("after first core reset");

    // Second reset, an access in the first register cycle after it ends
    start = tx_next;
    add_frames(200, 4);
    while (!(tx_next >= start + 60)) @(posedge core_clk);
    core_reset_assert();
    core_cycles(30);
    core_reset_release();
    reg_lenient = 1'b1;
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL in the first access after core reset");
    reg_lenient = 1'b0;
    reg_expect(ADDR_QUIET, QUIET_RESET, "QUIET after core reset");
    add_frames(100, 4);
    enable_link(64, DEFAULT_STALL);
    wait_drained(6000, "traffic after second core reset");
    check(session_frames[0].last_send_cycle == link_rise_cycle,
          $sformatf("first frame sent at cycle %0d, lnk_up seen at %0d", session_frames[0].last_send_cycle,
                    link_rise_cycle));
    check_counters("after second core reset");
  endtask

  // Register reset alone in three phases of an access
  task automatic reg_reset_case(int phase, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] old_value;

    reg_read(ADDR_QUIET, old_value);
    fork
      begin
        reg_write(ADDR_QUIET, value);
      end
      begin
        case (phase)
          0:       repeat (2) @(posedge reg_clk);
          1:       while (!(reg_ack === 1'b1)) @(posedge core_clk);
          default: begin
            while (!(reg_ack === 1'b1)) @(posedge core_clk);
            while (!(reg_req === 1'b0)) @(posedge core_clk);
          end
        endcase
        reg_reset_assert();
      end
    join
    repeat (RESET_HOLD) @(posedge reg_clk);
    reg_reset_release();
    reg_lenient = 1'b1;
    reg_read(ADDR_QUIET, data);
    reg_lenient = 1'b0;
    check(data == old_value || data == value,
          $sformatf("QUIET = %h after a write cut by register reset, expected %h or %h", data, old_value, value));
    reg_write(ADDR_QUIET, 32'h0000_0040);
    reg_expect(ADDR_QUIET, 32'h0000_0040, "QUIET after register reset");
  endtask

  task automatic test_reg_reset();
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(600, 4);
    while (!(tx_next >= 50)) @(posedge core_clk);
    reg_reset_case(0, 32'h0000_1111);
    reg_reset_case(1, 32'h0000_2222);
    reg_reset_case(2, 32'h0000_3333);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL kept through register reset");
    wait_drained(8000, "traffic across register resets");
    check_counters("register reset");
  endtask

  // Word of a slice's feed from which the slice is free again: the largest,
  // over the beats b, of the last word that reads beat b, less b
  function automatic int free_word();
    int result;
    result = 0;
    for (int b = 0; b < BEATS; b++) begin
      if ((256 * (b + 1) - 1) / WIDTH - b > result) begin
        result = (256 * (b + 1) - 1) / WIDTH - b;
      end
    end
    return result;
  endfunction

  // Copies of an acknowledged frame at one beat a cycle, from idle slices.
  // Below W = 64 this outruns the slices, so that all four are busy between
  // starts of frame, and a copy whose beat 0 finds no free slice is dropped
  // at the door and counted in CNT_DROP only. The taken copies are discarded.
  task automatic door_burst(dlx_tb_frame frame);
    localparam int COPIES = 6;
    int            free_at [SLICES];
    int            next_feed [SLICES];
    int            slice;
    int            feed;
    int            dropped;

    foreach (free_at[s]) begin
      free_at[s]   = 0;
      next_feed[s] = 0;
    end

    // A slice feeds a frame from its last beat, or once its previous frame is
    // fed, and is free from word FREE_WORD of that feed on
    dropped = 0;
    for (int k = 0; k < COPIES; k++) begin
      slice = -1;
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (BEATS * k >= free_at[s]) begin
          slice = s;
        end
      end
      if (slice < 0) begin
        dropped += 1;
      end else begin
        feed             = (BEATS * k + BEATS - 1 > next_feed[slice]) ? BEATS * k + BEATS - 1 : next_feed[slice];
        next_feed[slice] = feed + WORDS;
        free_at[slice]   = feed + free_word();
      end
      for (int b = 0; b < BEATS; b++) begin
        raw_queue.push_back('{sof: (b == 0), data: frame.codeword[256*b +: 256], spaced: 1'b0});
      end
    end
    while (!(raw_queue.size() == 0)) @(posedge core_clk);
    core_cycles(200);

    $display("door burst: %0d copies, %0d dropped at the door", COPIES, dropped);
    check(WIDTH < 64 || dropped == 0, $sformatf("model drops %0d copies at W = %0d", dropped, WIDTH));
    expected[CNT_FRAMES]  += COPIES - dropped;
    expected[CNT_DISCARD] += COPIES - dropped;
    expected[CNT_DROP]    += dropped;
  endtask

  // Register map, reset values, access rules and counters
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] again;
    int      sent_at_request;
    dlx_tb_frame frame;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset");
    reg_expect(ADDR_QUIET, QUIET_RESET, "QUIET reset");
    reg_expect(ADDR_STALL, STALL_RESET, "STALL_TIMEOUT reset");
    reg_expect(ADDR_STATUS, 32'h00FF_0000, "STATUS reset");
    for (int c = 0; c < COUNTERS; c++) begin
      reg_expect(counter_address(c), 32'd0, $sformatf("%s reset", counter_name[c]));
    end
    // Unmapped addresses and read-only registers
    reg_write(16'h0014, 32'hFFFF_FFFF);
    reg_expect(16'h0014, 32'd0, "unmapped 0x014");
    reg_expect(16'h004C, 32'd0, "unmapped 0x04C");
    reg_expect(16'h0100, 32'd0, "unmapped 0x100");
    reg_write(16'hFFFC, 32'h1234_5678);
    reg_expect(16'hFFFC, 32'd0, "unmapped 0xFFFC");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h00FF_0000, "STATUS after write");

    // Field widths, byte address bits ignored
    reg_write(ADDR_QUIET, 32'hABCD_1234);
    reg_expect(ADDR_QUIET, 32'h0000_1234, "QUIET field");
    reg_expect(ADDR_QUIET | 16'h3, 32'h0000_1234, "QUIET at byte offset 3");
    reg_write(ADDR_STALL | 16'h2, 32'h5555_AAAA);
    reg_expect(ADDR_STALL, 32'h0000_AAAA, "STALL_TIMEOUT written at byte offset 2");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL with CORRECT_EN cleared");
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL restored");
    check(!lnk_up, "lnk_up without LINK_EN");

    // Counter write against an increment in the same cycle: sof beats every
    // cycle while the link is down raise CNT_DOWN each cycle, so the clearing
    // write always meets an increment and must leave a small count.
    for (int k = 0; k < 400; k++) begin
      raw_queue.push_back('{sof: 1'b1, data: {8{$urandom}}, spaced: 1'b0});
    end
    while (!(raw_queue.size() < 350)) @(posedge core_clk);
    sent_at_request = sof_beats;
    reg_write(counter_address(CNT_DOWN), 32'h0000_0000);
    while (!(raw_queue.size() == 0)) @(posedge core_clk);
    core_cycles(16);
    reg_read(counter_address(CNT_DOWN), data);
    check(int'(data) <= sof_beats - sent_at_request && int'(data) > 0,
          $sformatf("CNT_DOWN = %0d after a clear that met increments, at most %0d sof beats followed the request",
                    data, sof_beats - sent_at_request));
    reg_read(counter_address(CNT_DOWN), again);
    check(again == data, $sformatf("CNT_DOWN read %0d, then %0d with no traffic", data, again));
    clear_counters();
    check_counters("after clearing");

    // Link up, LINK_EN is set-only
    enable_link(16, DEFAULT_STALL);
    reg_expect(ADDR_STATUS, 32'h00FF_0001, "STATUS with the link up");
    reg_write(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL after writing LINK_EN = 0");
    core_cycles(20);
    check(lnk_up, "lnk_up fell after writing LINK_EN = 0");

    // Counting frames
    for (int errors = 0; errors <= BCH_T; errors += 2) begin
      frame = new_frame();
      frame.faults.push_back(fault(FAULT_RANDOM, errors));
    end
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_FAIL));
    add_frames(12, 6);
    wait_drained(3000, "counting frames");
    check_counters("counting frames");
    check_status("counting frames");

    // Frames dropped at the door
    door_burst(session_frames[tx_base - 1]);
    check_counters("door burst");

    // Detect only: one error fails the frame
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL detect only");
    tx_correct_enable = 1'b0;
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_HEADER, 1, '0));
    add_frames(3, 0);
    wait_drained(3000, "detect only");
    check(nak_count[frame.number] == 1, $sformatf("detect-only frame %0d drew %0d NAKs", frame.index,
                                                  nak_count[frame.number]));
    reg_write(ADDR_CTRL, 32'h2);
    tx_correct_enable = 1'b1;
    check_counters("detect only");

    // Writes clear, reads do not
    reg_write(counter_address(CNT_FRAMES), 32'h0000_1234);
    expected[CNT_FRAMES] = 0;
    reg_write(counter_address(CNT_RELEASED), 32'h0);
    released_base = releases;
    check_counters("after counter writes");
    check_counters("read twice");
  endtask

  // Duplicates, frames outside the window, framing and sequence wrap
  task automatic test_window();
    localparam int FRAMES = 640;
    dlx_tb_frame   rogue;
    frame_t        bits;
    int            base;
    int            rogues;

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(FRAMES, 3);
    rogues         = 0;
    tx_gap_percent = 15;

    // Frames ahead of and behind the window, spread over two wraps
    for (int round = 0; round < 8; round++) begin
      while (!(tx_next >= 60 + 70 * round)) @(posedge core_clk);
      base = tx_base;
      for (int k = 0; k < 3; k++) begin
        rogue = new(-1, 8'(base + 96 + 40 * k + $urandom_range(20)));
        rogue.encode();
        push_raw_frame(rogue.codeword, BEATS);
        rogues += 1;
      end
      if (base > 0) begin
        push_raw_frame(session_frames[base - 1].codeword, BEATS);
        rogues += 1;
      end

      // Partial frame of one to three beats, cut by the next session frame
      if (round < BEATS - 1) begin
        rogue = new(-1, 8'(base + 200));
        rogue.encode();
        push_raw_frame(rogue.codeword, round + 1);
        expected[CNT_DROP] += 1;
      end
    end

    // Duplicates of frames held present while the drain is stopped
    while (!(tx_next >= 640 - 100)) @(posedge core_clk);
    line_ready_mode = READY_OFF;
    cmd_ready_mode  = READY_OFF;
    core_cycles(300);
    base = tx_base;
    for (int k = 4; k < 12; k++) begin
      push_raw_frame(session_frames[base + k].codeword, BEATS);
      rogues += 1;
    end
    while (!(raw_queue.size() == 0)) @(posedge core_clk);
    core_cycles(100);
    line_ready_mode = READY_ON;
    cmd_ready_mode  = READY_ON;

    // A partial frame cut by the next start of frame, and a beat outside any
    // frame, which is ignored
    rogue = new(-1, 8'(tx_base + 200));
    rogue.encode();
    bits = rogue.codeword;
    push_raw_frame(bits, 2);
    expected[CNT_DROP] += 1;
    core_cycles(200);
    raw_queue.push_back('{sof: 1'b0, data: bits[767:512], spaced: 1'b1});

    wait_drained(FRAMES * 20, "window");
    expected[CNT_FRAMES]   += rogues;
    expected[CNT_DISCARD]  += rogues;
    check_counters("window");
    check_status("window");
    clear_each_counter("window");
  endtask

  // Idle link across several stall time-outs
  task automatic test_idle();
    localparam int STALL = 100;
    dlx_tb_frame   frame;
    int            lines_earlier;

    tx_timeout = 700;
    enable_link(DEFAULT_QUIET, STALL);
    add_frames(10, 3);
    wait_drained(2000, "first ten frames");

    lines_earlier = lines_done;
    for (int k = 0; k < 10 * STALL; k++) begin
      @(posedge core_clk);
      check(!mem_line_valid && !mem_cmd_valid && !lnk_nak_valid && lnk_ack_seq == 8'd9,
            "output on an idle link");
    end
    check(lines_done == lines_earlier && naks == 0, "idle link released or refused a frame");

    add_frames(10, 3);
    wait_drained(2000, "frames after idle");

    // The last frame sent is lost and nothing follows it, so only the
    // transmitter's own time-out recovers it
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_UNIDENT));
    wait_drained(3000, "lost last frame");
    check(tx_timeouts == 1, $sformatf("transmitter timed out %0d times, expected 1", tx_timeouts));
    check(naks == 0, $sformatf("%0d NAKs for a lost last frame", naks));

    // Lost frame refused by the stall timer
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_UNIDENT));
    add_frames(4, 0);
    wait_drained(3000, "lost frame lines_earlier others");
    check(nak_count[frame.number] == 1, $sformatf("lost frame %0d drew %0d NAKs, expected 1", frame.index,
                                                  nak_count[frame.number]));
    check_counters("idle");
  endtask

  // Stall expiry while a good third replay holds the slot, and a good copy
  // arriving at a poisoned slot
  task automatic test_poison_race();
    localparam int STALL = 300;
    dlx_tb_frame   frame;
    int            nak_delay;
    int        first_beat;
    int            offsets [3] = '{-3, 1, 5};

    tx_timeout = 20000;
    enable_link(DEFAULT_QUIET, STALL);
    add_frames(4, 0);
    wait_drained(2000, "lead-in");

    foreach (offsets[k]) begin
      frame = new_frame();
      repeat (3) begin
        frame.faults.push_back(fault(FAULT_FAIL));
      end
      add_frames(3, 0);
      while (!(frame.sends == 1)) @(posedge core_clk);
      first_beat = frame.last_beat_cycle;
      while (!(nak_count[frame.number] == 1)) @(posedge core_clk);
      nak_delay = int'(nak_last_cycle[frame.number] - first_beat);
      while (!(nak_count[frame.number] == 2)) @(posedge core_clk);

      // The stall timer restarts at the third NAK and expires STALL cycles
      // later. Time the good replay so that expiry falls in the middle of its
      // claim, whose last word precedes the NAK point by a cycle or more.
      frame.replay_delay = STALL - nak_delay + WORDS / 2 - BEATS + 1 + offsets[k];
      wait_drained(STALL * 4 + 3000, $sformatf("good third replay, offset %0d", offsets[k]));
      check(nak_count[frame.number] == 3,
            $sformatf("%s drew %0d NAKs, expected 3", frame_label(frame), nak_count[frame.number]));
    end

    // A good copy reaches a slot that is already poisoned
    line_ready_mode = READY_OFF;
    cmd_ready_mode  = READY_OFF;
    add_frames(8, 0);
    frame = new_frame();
    repeat (4) begin
      frame.faults.push_back(fault(FAULT_FAIL));
    end
    frame.expect_poison = 1'b1;
    add_frames(3, 0);
    while (!(nak_count[frame.number] == 3)) @(posedge core_clk);
    while (!(frame.sends == 4)) @(posedge core_clk);
    core_cycles(200);
    push_raw_frame(frame.codeword, BEATS);
    expected[CNT_FRAMES]  += 1;
    expected[CNT_DISCARD] += 1;
    while (!(raw_queue.size() == 0)) @(posedge core_clk);
    core_cycles(150);
    line_ready_mode = READY_ON;
    cmd_ready_mode  = READY_ON;
    wait_drained(3000, "copy into a poisoned slot");
    check(poisoned_lines == 1, $sformatf("%0d poisoned lines, expected 1", poisoned_lines));
    check_counters("poison race");

    expiry_sweep();
    check_counters("stall expiry sweep");
    poison_batches();
    check_counters("poison batches");
  endtask

  // Numbers charged four times with no later number present, the fourth
  // charge through each slice in turn, then poisoned by a fifth charge once a
  // later number has arrived. The copies carry their number with the top bit
  // flipped, which the sequence check corrects, so they never claim and each
  // charge finds the slot FREE.
  task automatic poison_batches();
    localparam int                     NUMBERS = WINDOW - 2;
    localparam logic [HEADER_BITS-1:0] TOP_BIT = 13'h0080;
    dlx_tb_frame                       batch [$];
    dlx_tb_frame                       frame;
    dlx_tb_frame                       later;

    reg_write(ADDR_STALL, 32'h0000_FFFF);
    for (int lead_in = 0; lead_in < SLICES; lead_in++) begin
      wait_drained(2000, "before poison batch");
      wait_transmitter_idle();
      batch.delete();
      for (int k = 0; k < lead_in; k++) begin
        frame = new_frame();
        send_copies(frame, 1);
      end
      for (int k = 0; k < NUMBERS; k++) begin
        frame = new_frame();
        repeat (5) begin
          frame.faults.push_back(fault(FAULT_MISTAG, 0, TOP_BIT));
        end
        frame.expect_poison    = 1'b1;
        frame.replay_delay     = 100000;
        expected[CNT_DISCARD] += 5;
        send_copies(frame, 4);
        batch.push_back(frame);
      end

      // Later number, then the fifth copies
      wait_transmitter_idle();
      core_cycles(100);
      later = new_frame();
      send_copies(later, 1);
      wait_transmitter_idle();
      core_cycles(100);
      foreach (batch[k]) begin
        send_copies(batch[k], 1);
      end
      wait_drained(3000, $sformatf("poison batch behind %0d lead-in frames", lead_in));
    end
  endtask

  // Good replay of head whose claim moves one cycle at a time across the
  // stall expiry. A claim at or before the expiry holds the slot, and a
  // later one finds head refused, which costs one more NAK. The sweep must
  // see both outcomes, in that order.
  task automatic expiry_sweep();
    localparam int STALL = 150;
    dlx_tb_frame   frame;
    int            earlier_naks;
    int            naks;
    int            first_beat;
    int            nak_cycle;
    int            nak_delay;
    int            refusals;
    int            holds;

    reg_write(ADDR_STALL, 32'(STALL));
    refusals = 0;
    holds    = 0;
    for (int offset = -4; offset <= 12; offset++) begin
      frame = new_frame();
      frame.faults.push_back(fault(FAULT_FAIL));
      frame.replay_delay = 10 * STALL;
      add_frames(3, 0);
      earlier_naks = nak_count[frame.number];
      while (!(frame.sends == 1)) @(posedge core_clk);
      first_beat = frame.last_beat_cycle;
      while (!(nak_count[frame.number] - earlier_naks == 1)) @(posedge core_clk);
      nak_cycle         = nak_last_cycle[frame.number];
      nak_delay         = nak_cycle - first_beat;
      frame.replay_time = nak_cycle + STALL - BEATS - nak_delay + WORDS - 1 + offset;
      wait_drained(STALL * 4 + 2000, $sformatf("replay at stall expiry, offset %0d", offset));

      naks = nak_count[frame.number] - earlier_naks;
      check(naks == 1 || naks == 2, $sformatf("%s drew %0d NAKs at offset %0d", frame_label(frame), naks, offset));
      check(naks == 2 || refusals == 0,
            $sformatf("%s held its slot at offset %0d after a refusal at an earlier offset", frame_label(frame), offset));
      refusals              += int'(naks == 2);
      holds                 += int'(naks == 1);
      expected[CNT_DISCARD] += frame.sends - 2;
    end
    $display("stall expiry sweep: %0d replays held the slot, %0d found head refused", holds, refusals);
    check(holds > 0 && refusals > 0, "stall expiry sweep did not cross the expiry");
  endtask

  // Quiet time after core reset waits for firmware, acknowledge 255 at start
  task automatic test_quiet_restart();
    dlx_tb_frame frame;
    int      reset_end;
    int          stale;

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(200, 3);
    while (!(tx_next >= 100)) @(posedge core_clk);
    core_reset_assert();
    core_cycles(24);
    core_reset_release();
    reset_end = cycle;

    reg_lenient = 1'b1;
    reg_expect(ADDR_QUIET, QUIET_RESET, "QUIET after core reset");
    reg_lenient = 1'b0;
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after core reset");

    // Old frames keep arriving for longer than the reset quiet time
    stale = 0;
    for (int k = 0; k < 6; k++) begin
      while (!(cycle >= reset_end + 100 + 150 * k)) @(posedge core_clk);
      push_raw_frame(old_frames[5 + k].codeword, BEATS);
      stale += 1;
    end
    while (!(cycle >= reset_end + 1000)) @(posedge core_clk);
    check(!lnk_up, "lnk_up rose before firmware set LINK_EN");

    // First frame fails: it must stay in the transmitter's buffer
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_FAIL));
    add_frames(40, 3);
    fork
      enable_link(400, DEFAULT_STALL);
      begin
        core_cycles(150);
        push_raw_frame(old_frames[20].codeword, BEATS);
        stale += 1;
      end
    join
    check(link_rise_cycle - reg_req_cycle >= 400 && link_rise_cycle - reg_ack_cycle <= 400 + 16,
          $sformatf("lnk_up rose %0d cycles after the LINK_EN request and %0d after its acknowledge, quiet time 400",
                    link_rise_cycle - reg_req_cycle, link_rise_cycle - reg_ack_cycle));
    check(lnk_ack_seq == 8'd255, $sformatf("lnk_ack_seq = %0d at link start, expected 255", lnk_ack_seq));
    wait_drained(4000, "restart");
    check(nak_count[0] == 1 && frame.sends == 2,
          $sformatf("first frame after restart drew %0d NAKs and was sent %0d times", nak_count[0], frame.sends));
    expected[CNT_DOWN]    += stale;
    check_counters("quiet restart");
  endtask

  // A failing frame claims its neighbour's slot; the neighbour gets a NAK
  task automatic test_neighbour();
    dlx_tb_frame frame;
    dlx_tb_frame neighbour;

    enable_link(DEFAULT_QUIET, 2000);
    add_frames(6, 2);
    for (int k = 0; k < 3; k++) begin
      if (session_frames.size() % 2 != 0) begin
        add_frames(1, 2);
      end
      frame = new_frame();
      frame.faults.push_back(fault(FAULT_NEIGHBOUR));
      neighbour = new_frame();
      add_frames(5, 2);
      wait_drained(1500, "turned-away neighbour");
      check(nak_count[frame.number] == 1 && nak_count[neighbour.number] == 1,
            $sformatf("failing frame %0d drew %0d NAKs and its neighbour %0d drew %0d, expected 1 each", frame.index,
                      nak_count[frame.number], neighbour.index, nak_count[neighbour.number]));
      expected[CNT_DISCARD] += 1;
    end
    check_counters("neighbour");

    neighbour_sweep();
    check_counters("neighbour sweep");
    duplicate_copies();
    check_counters("duplicate copies");
  endtask

  // Turned-away neighbour at every odd slot, behind zero to three lead-in
  // frames from an idle link so that the pair meets every slice. Both NAKs
  // are queued in one cycle, so they leave back to back, nearest head first.
  task automatic neighbour_sweep();
    dlx_tb_frame frame;
    dlx_tb_frame neighbour;
    bit          covered [WINDOW];
    int          fillers;
    int          remaining;
    int          frame_naks;
    int          neighbour_naks;

    for (int lead_in = 0; lead_in < SLICES; lead_in++) begin
      foreach (covered[s]) begin
        covered[s] = (s % 2 == 0);
      end
      remaining = WINDOW / 2;
      while (remaining > 0) begin
        fillers = 0;
        while ((session_frames.size() + fillers + lead_in) % 2 != 0
               || covered[(session_frames.size() + fillers + lead_in + 1) % WINDOW]) begin
          fillers += 1;
        end
        if (fillers > 0) begin
          add_frames(fillers, 2);
          wait_drained(1500, "neighbour sweep fillers");
        end

        add_frames(lead_in, 2);
        frame = new_frame();
        frame.faults.push_back(fault(FAULT_NEIGHBOUR));
        neighbour      = new_frame();
        frame_naks     = nak_count[frame.number];
        neighbour_naks = nak_count[neighbour.number];
        wait_drained(1500, "neighbour sweep");

        frame_naks     = nak_count[frame.number] - frame_naks;
        neighbour_naks = nak_count[neighbour.number] - neighbour_naks;
        check(frame_naks == 1 && neighbour_naks == 1,
              $sformatf("failing frame %0d drew %0d NAKs and its neighbour %0d drew %0d behind %0d lead-in frames",
                        frame.index, frame_naks, neighbour.index, neighbour_naks, lead_in));
        check(nak_last_cycle[neighbour.number] == nak_last_cycle[frame.number] + 1,
              $sformatf("NAK of %0d at cycle %0d and of its neighbour %0d at cycle %0d, expected consecutive",
                        frame.number, nak_last_cycle[frame.number], neighbour.number,
                        nak_last_cycle[neighbour.number]));
        covered[neighbour.number % WINDOW]  = 1'b1;
        remaining                          -= 1;
        expected[CNT_DISCARD]              += 1;
      end
    end
  endtask

  // Two copies of one number back to back behind zero to three lead-in
  // frames. A first copy that fails while the second is turned away queues
  // the number twice in one cycle, which sends one NAK.
  task automatic duplicate_copies();
    fault_kind_e plans [4][2] = '{'{FAULT_NONE, FAULT_NONE}, '{FAULT_FAIL, FAULT_NONE},
                                  '{FAULT_NONE, FAULT_FAIL}, '{FAULT_FAIL, FAULT_FAIL}};
    int          expected_naks [4] = '{0, 1, 0, 2};
    dlx_tb_frame frame;
    dlx_tb_frame lead;
    int          earlier_naks;
    int          naks;

    foreach (plans[p]) begin
      for (int lead_in = 0; lead_in < SLICES; lead_in++) begin
        wait_drained(1500, "before duplicate copies");
        wait_transmitter_idle();
        for (int k = 0; k < lead_in; k++) begin
          lead = new_frame();
          send_copies(lead, 1);
        end
        frame = new_frame();
        frame.faults.push_back(fault(plans[p][0]));
        frame.faults.push_back(fault(plans[p][1]));
        earlier_naks = nak_count[frame.number];
        send_copies(frame, 2);
        wait_drained(1500, "duplicate copies");

        // Two failing copies leave two NAKs unless the second failure is
        // charged before the first NAK is selected
        naks = nak_count[frame.number] - earlier_naks;
        check(naks == expected_naks[p] || (p == 3 && naks == 1),
              $sformatf("%s with copies %s and %s behind %0d lead-in frames drew %0d NAKs, expected %0d",
                        frame_label(frame), plans[p][0].name(), plans[p][1].name(), lead_in, naks,
                        expected_naks[p]));
        expected[CNT_DISCARD] += frame.sends - 1 - int'(plans[p][0] == FAULT_FAIL);
      end
    end
  endtask

  // Frames at the block's own rate whose beats are spread over the frame
  // interval, beat 0 and beat 3 each exactly FRAME_INTERVAL cycles after the
  // frame before. Below W = 64 a frame may find every slice still feeding
  // the frame before, and no frame may be dropped for it.
  task automatic gapped_phase(beat_pattern_e pattern, int frames);
    logic [31:0] dropped;
    int          first;
    int          off_rate;
    int          resent;

    wait_transmitter_idle();
    tx_pattern = pattern;
    first      = session_frames.size();
    add_frames(frames, 0);
    wait_transmitter_idle();
    tx_pattern = BEATS_TOGETHER;
    wait_drained(frames * FRAME_INTERVAL + 6000, $sformatf("gapped beats, %s", pattern.name()));
    reg_read(counter_address(CNT_DROP), dropped);
    check(dropped == 32'd0, $sformatf("gapped beats, %s: CNT_DROP = %0d after %0d frames", pattern.name(), dropped,
                                      session_frames.size()));
    check_counters($sformatf("gapped beats, %s", pattern.name()));

    off_rate = 0;
    resent   = 0;
    for (int k = first; k < session_frames.size(); k++) begin
      resent += int'(session_frames[k].sends != 1);
      if (k > first) begin
        off_rate += int'(session_frames[k].last_send_cycle - session_frames[k - 1].last_send_cycle != FRAME_INTERVAL);
      end
    end
    check(resent == 0, $sformatf("gapped beats, %s: %0d of %0d frames sent more than once", pattern.name(), resent,
                                 frames));
    check(off_rate == 0, $sformatf("gapped beats, %s: %0d frames did not start %0d cycles after the one before",
                                   pattern.name(), off_rate, FRAME_INTERVAL));
  endtask

  task automatic test_gapped();
    localparam int FRAMES = 32;

    tx_timeout = 100000;
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    $display("gapped beats: a frame every %0d cycles", FRAME_INTERVAL);
    gapped_phase(BEATS_TOGETHER, FRAMES);
    gapped_phase(BEATS_LAST_APART, FRAMES);
    gapped_phase(BEATS_FIRST_APART, FRAMES);
    gapped_phase(BEATS_MIXED, 2 * FRAMES);
    check(naks == 0, $sformatf("%0d NAKs for frames without errors", naks));
    check(tx_timeouts == 0, $sformatf("transmitter timed out %0d times", tx_timeouts));
    check_status("gapped beats");
  endtask

  // Lost head whose copies keep failing unidentified. Each copy is placed so
  // that its claim holds slot head across a stall expiry, the good one in the
  // first part and failing ones, one per refusal period, in the second. A
  // NAK marks each refusal that was applied. Times of slot events are taken
  // at the NAK that they would draw, so a copy whose last beat enters in
  // cycle L resolves at L + fail_delay and claims WORDS - 1 cycles earlier.
  task automatic test_stall_step();
    localparam int STALL         = 160;
    localparam int COPIES        = 12;
    localparam int NEVER         = 1 << 20;
    localparam int RELEASE_DELAY = 8;
    dlx_tb_frame   frame;
    int            earlier;
    int            first_beat;
    int            fail_delay;
    int            refusal_at [3];
    int            refusal_period;
    int            step_period;
    int            expiry;
    int            sof_cycle;
    int            copies;
    int            seen;
    int            refusals [$];
    int            copy_beats [$];
    int            release_cycle;
    int            previous;
    int            bound;
    int            poisoned_before;
    int            limit;

    tx_timeout = NEVER;
    enable_link(DEFAULT_QUIET, STALL);
    add_frames(4, 0);
    wait_drained(2000, "stall step lead-in");

    // Failure delay
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_FAIL));
    add_frames(2, 0);
    earlier = nak_count[frame.number];
    while (!(frame.sends == 1)) @(posedge core_clk);
    first_beat = frame.last_beat_cycle;
    while (!(nak_count[frame.number] - earlier == 1)) @(posedge core_clk);
    fail_delay = nak_last_cycle[frame.number] - first_beat;
    wait_drained(2000, "stall step failure delay");

    // Lost head refused three times
    frame = new_frame();
    frame.faults.push_back(fault(FAULT_UNIDENT));
    frame.replay_delay = NEVER;
    add_frames(2, 0);
    earlier = nak_count[frame.number];
    for (int k = 0; k < 3; k++) begin
      while (!(nak_count[frame.number] - earlier == k + 1)) @(posedge core_clk);
      refusal_at[k] = nak_last_cycle[frame.number];
    end
    refusal_period = refusal_at[1] - refusal_at[0];
    $display("stall step: STALL_TIMEOUT %0d, refusal period %0d cycles, failure delay %0d cycles", STALL,
             refusal_period, fail_delay);
    check(refusal_at[2] - refusal_at[1] == refusal_period,
          $sformatf("stall refusals of %0d after %0d and %0d cycles", frame.number, refusal_period,
                    refusal_at[2] - refusal_at[1]));
    check(refusal_period >= STALL && refusal_period <= STALL + 7,
          $sformatf("stall refusals %0d cycles apart at STALL_TIMEOUT %0d", refusal_period, STALL));

    // Good copy claimed across the fourth expiry, which would poison
    expiry = refusal_at[2] + refusal_period;
    send_copy_at(frame, expiry - fail_delay + WORDS / 2 - BEATS);
    wait_drained(2000, "good copy claimed at the stall expiry");
    check(nak_count[frame.number] - earlier == 3,
          $sformatf("%s claimed at the stall expiry drew %0d NAKs, expected 3", frame_label(frame),
                    nak_count[frame.number] - earlier));

    // Failing copies in step with the stall timer. A refusal that finds the
    // slot CLAIMED restarts the timer in its own cycle, two cycles (event and
    // select stages) before an applied refusal's NAK restarts it, so the
    // copies come two cycles faster than the refusals.
    step_period     = refusal_period - 2;
    poisoned_before = poisoned_lines;
    frame           = new_frame();
    repeat (COPIES + 1) begin
      frame.faults.push_back(fault(FAULT_UNIDENT));
    end
    frame.expect_poison = 1'b1;
    frame.replay_delay  = NEVER;
    add_frames(3, 0);
    earlier = nak_count[frame.number];
    while (!(nak_count[frame.number] - earlier == 1)) @(posedge core_clk);
    refusals.push_back(nak_last_cycle[frame.number]);
    seen = 1;

    // Copies until head is acknowledged, as the far end would send them
    copies = 0;
    limit  = refusals[0] + (COPIES + 6) * refusal_period;
    while (tx_base <= frame.index && cycle < limit) begin
      sof_cycle = refusals[0] + refusal_period + copies * step_period - fail_delay + WORDS / 2 - BEATS;
      if (copies < COPIES && cycle >= sof_cycle - 2) begin
        send_copy_at(frame, sof_cycle);
        copy_beats.push_back(sof_cycle + BEATS);
        copies += 1;
      end
      @(posedge core_clk);
      while (nak_count[frame.number] - earlier > seen) begin
        refusals.push_back(nak_last_cycle[frame.number]);
        seen += 1;
      end
    end
    release_cycle = cycle;
    check(tx_base > frame.index, $sformatf("%s not released by cycle %0d", frame_label(frame), limit));

    // A copy that claims after head is released finds its number outside the window
    foreach (copy_beats[k]) begin
      expected[CNT_DISCARD] += int'(copy_beats[k] + fail_delay - (WORDS - 1) > release_cycle);
    end

    $display("stall step: %0d copies every %0d cycles, %0d refusals, release %0d cycles after the first", copies,
             step_period, refusals.size(), release_cycle - refusals[0]);

    // Every expiry refuses head, at once or once the claim it met resolves
    bound    = refusal_period + WORDS;
    previous = refusals[0];
    for (int k = 1; k < refusals.size(); k++) begin
      check(refusals[k] - previous <= bound,
            $sformatf("head %0d not refused between cycles %0d and %0d, refusal period %0d plus a claim of %0d",
                      frame.number, previous, refusals[k], refusal_period, WORDS));
      previous = refusals[k];
    end
    check(release_cycle - previous <= bound + RELEASE_DELAY,
          $sformatf("head %0d not poisoned between cycles %0d and %0d, refusal period %0d plus a claim of %0d",
                    frame.number, previous, release_cycle, refusal_period, WORDS));
    check(refusals.size() == 3, $sformatf("%s drew %0d NAKs before poison, expected 3", frame_label(frame),
                                          refusals.size()));
    check(release_cycle - refusals[0] <= 3 * bound + RELEASE_DELAY,
          $sformatf("%s poisoned %0d cycles after its first refusal, bound %0d", frame_label(frame),
                    release_cycle - refusals[0], 3 * bound + RELEASE_DELAY));

    wait_drained(3000, "copies in step with the stall timer");
    check(poisoned_lines - poisoned_before == 1,
          $sformatf("%0d poisoned lines, expected 1", poisoned_lines - poisoned_before));
    check_counters("stall step");
    check_status("stall step");
  endtask

  // Four-state start: control outputs known once reset has acted
  task automatic test_xcheck();
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(8, 4);
    wait_drained(2000, "four-state start");
    check_counters("four-state start");
  endtask

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  // One access in flight as core_rst_n falls, DELAY core_clk edges and PHASE
  // of a period after the first edge that follows the request. The outcome is
  // 0 for an acknowledge before the fall, 1 for one launched by the first
  // RESET_SETTLE reg_clk edges after it, and 2 for a later one.
  task automatic reset_access_trial(input bit write, input logic [15:0] address, input logic [31:0] reset_value,
                                    input logic [31:0] old_value, input logic [31:0] value, input int delay,
                                    input real phase, input int hold, output int outcome);
    logic [31:0] data;
    logic [31:0] read_back;
    bit          completed;
    int          rises;
    int          fall_edge;
    real         fall_ns;
    real         rise_ns;
    real         ack_ns;
    real         ack_bound_ns;
    string       what;

    what = $sformatf("%s of %h with core_rst_n low from %0d cycles + %.2f after the request for %0d cycles",
                     access_name(write), address, delay, phase, hold);
    outcome = -1;
    reg_write(address, old_value);

    rises       = reg_ack_rises;
    reg_lenient = 1'b1;
    fork
      reg_access(write, address, value, data, completed);
      begin
        wait (reg_req === 1'b1);
        @(posedge core_clk);
        core_cycles(delay);
        #(phase * period_ns);
        fall_ns   = $realtime;
        fall_edge = reg_edges;
        core_reset_fall();
        core_cycles(hold);
        #(phase * period_ns);
        rise_ns       = $realtime;
        core_rst_n    = 1'b1;
        core_in_reset = 1'b0;
      end
    join
    reg_lenient = 1'b0;
    if (!completed) begin
      return;
    end

    // Acknowledge
    ack_ns       = reg_ack_rise_ns;
    ack_bound_ns = rise_ns + RESET_SETTLE * period_ns + (REG_HANDSHAKE + 1) * REG_PERIOD_NS;
    if (ack_ns < fall_ns) begin
      outcome = 0;
    end else if (reg_ack_rise_edge - fall_edge <= RESET_SETTLE) begin
      outcome = 1;
    end else begin
      outcome = 2;
    end
    check(reg_ack_rises - rises == 1, $sformatf("%s: reg_ack rose %0d times", what, reg_ack_rises - rises));
    check(outcome != 2 || ack_ns > rise_ns,
          $sformatf("%s: reg_ack rose %.2f ns after the fall, with core_rst_n still low", what, ack_ns - fall_ns));
    check(ack_ns <= ack_bound_ns,
          $sformatf("%s: reg_ack rose %.2f ns after core_rst_n rose, bound %.2f ns", what, ack_ns - rise_ns,
                    ack_bound_ns - rise_ns));

    // Read data
    if (!write) begin
      case (outcome)
        0: check(data === old_value, $sformatf("%s: read %h before the fall, expected %h", what, data, old_value));
        1: check(data === old_value || data === reset_value,
                 $sformatf("%s: read %h %.2f ns after the fall, expected %h or %h", what, data, ack_ns - fall_ns,
                           old_value, reset_value));
        default: check(data === reset_value,
                       $sformatf("%s: read %h %.2f ns after the fall, expected %h", what, data, ack_ns - fall_ns,
                                 reset_value));
      endcase
    end

    // Next access, which also reads what the trial left
    reg_read(address, read_back);
    if (!write || outcome == 0) begin
      check(read_back === reset_value,
            $sformatf("%s: reads %h afterwards, expected %h", what, read_back, reset_value));
    end else if (outcome == 1) begin
      check(read_back === value || read_back === reset_value,
            $sformatf("%s: reads %h afterwards, acknowledged %.2f ns after the fall, expected %h or %h", what, read_back,
                      ack_ns - fall_ns, value, reset_value));
    end else begin
      check(read_back === value,
            $sformatf("%s: reads %h afterwards, acknowledged %.2f ns after the fall, expected %h", what, read_back,
                      ack_ns - fall_ns, value));
    end
  endtask

  // Fall of core_rst_n moved across one access, from before the core samples
  // the request until the access is acknowledged before the fall
  task automatic reset_access_sweep(bit write, logic [15:0] address, logic [31:0] reset_value, int hold, int step);
    localparam int DELAY_LIMIT = 200;
    real           phases [4] = '{0.30, 0.55, 0.80, 0.10};
    int            outcome;
    int            counts [3];
    int            early;
    int            trials;
    string         what;

    what   = $sformatf("%s sweep of %h with a %0d-cycle reset", access_name(write), address, hold);
    counts = '{0, 0, 0};
    early  = 0;
    trials = 0;
    for (int delay = 0; delay <= DELAY_LIMIT && early < 2; delay += step) begin
      reset_access_trial(write, address, reset_value, 32'(16'h1234 + 16'(delay)), 32'(16'h0ABC + 16'(delay)), delay,
                         phases[trials % 4], hold, outcome);
      trials += 1;
      if (outcome >= 0) begin
        counts[outcome] += 1;
      end
      early = (outcome == 0) ? early + 1 : 0;
    end
    $display("%s: %0d trials, acknowledged %0d before the fall, %0d within %0d reg_clk cycles of it, %0d later",
             what, trials, counts[0], counts[1], RESET_SETTLE, counts[2]);
    check(counts[0] > 0 && counts[1] + counts[2] > 0,
          $sformatf("%s: the sweep did not reach acknowledges on both sides of the fall", what));
    check(hold * period_ns <= RESET_SETTLE * REG_PERIOD_NS || counts[2] > 0,
          $sformatf("%s: no access waited for the end of the reset", what));
  endtask

  // Register accesses in flight as a core reset begins
  task automatic test_reset_access();
    localparam int LONG_HOLD = 120;

    reset_access_sweep(1'b0, ADDR_QUIET, QUIET_RESET, 20, 2);
    reset_access_sweep(1'b0, ADDR_QUIET, QUIET_RESET, 16, 4);
    reset_access_sweep(1'b0, ADDR_QUIET, QUIET_RESET, LONG_HOLD, 6);
    reset_access_sweep(1'b1, ADDR_QUIET, QUIET_RESET, 20, 4);
    reset_access_sweep(1'b1, ADDR_QUIET, QUIET_RESET, LONG_HOLD, 6);
    reset_access_sweep(1'b1, ADDR_STALL, STALL_RESET, 16, 5);

    // Traffic after the last reset
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after the reset sweeps");
    add_frames(40, 4);
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    wait_drained(3000, "traffic after the reset sweeps");
    check_counters("after the reset sweeps");
    check_status("after the reset sweeps");
  endtask

  task automatic shift_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(RESET_OFFSET_NS);
      scan_in = 40'({$urandom, $urandom});
    end
  endtask

  // Shift mode between two stretches of traffic. Shifting loads every flop of
  // both domains, so both are reset before the link is brought up again. The
  // functional outputs are not specified in shift mode, where a netlist drives
  // them from its chains, so the monitors skip them until the resets have acted.
  task automatic test_shift();
    localparam int SHIFT_CYCLES = 300;
    real           functional_period_ns;

    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    add_frames(20, 4);
    wait_drained(2000, "frames before shift");
    check_counters("before shift");

    // Shift at the functional rates, then with both clocks at 200 MHz
    scan_window = 1'b1;
    @(posedge core_clk);
    #(RESET_OFFSET_NS);
    scan_en = 1'b1;
    shift_cycles(SHIFT_CYCLES);
    functional_period_ns = period_ns;
    period_ns            = SHIFT_PERIOD_NS;
    reg_period_ns        = SHIFT_PERIOD_NS;
    shift_cycles(SHIFT_CYCLES);
    period_ns     = functional_period_ns;
    reg_period_ns = REG_PERIOD_NS;
    shift_cycles(8);
    @(posedge core_clk);
    #(RESET_OFFSET_NS);
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets
    core_reset_assert();
    reg_reset_assert();
    repeat (RESET_SETTLE + 1) @(posedge reg_clk);
    scan_window = 1'b0;
    repeat (RESET_HOLD) @(posedge reg_clk);
    core_reset_release();
    reg_reset_release();

    // Reset values, then traffic
    reg_lenient = 1'b1;
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL in the first access after shift");
    reg_lenient = 1'b0;
    reg_expect(ADDR_QUIET, QUIET_RESET, "QUIET after shift");
    reg_expect(ADDR_STALL, STALL_RESET, "STALL_TIMEOUT after shift");
    reg_expect(ADDR_STATUS, 32'h00FF_0000, "STATUS after shift");
    check_counters("after shift");
    add_frames(40, BCH_T);
    enable_link(DEFAULT_QUIET, DEFAULT_STALL);
    wait_drained(4000, "frames after shift");
    check_counters("frames after shift");
    check_status("frames after shift");
  endtask

  // Second test of a run: a core reset clears the block and the bench's
  // frame state, and the transmitter and sinks return to their defaults
  task automatic next_test();
    core_reset_assert();
    core_cycles(RESET_SETTLE + 16);
    core_reset_release();
    core_cycles(8);
    line_ready_mode   = READY_ON;
    cmd_ready_mode    = READY_ON;
    ready_percent     = 100;
    tx_correct_enable = 1'b1;
    tx_timeout        = TX_TIMEOUT;
    tx_spacing        = FRAME_INTERVAL;
    tx_gap_percent    = 0;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed;
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    code_init();

    core_rst_n        = 1'b0;
    reg_rst_n         = 1'b0;
    reg_lenient       = 1'b0;
    core_in_reset     = 1'b1;
    reg_in_reset      = 1'b1;
    core_reset_start  = 0;
    cycle             = 0;
    pcs_valid         = 1'b0;
    pcs_sof           = 1'b0;
    pcs_data          = '0;
    mem_line_ready    = 1'b1;
    mem_cmd_ready     = 1'b1;
    reg_req           = 1'b0;
    reg_we            = 1'b0;
    reg_addr          = '0;
    reg_wdata         = '0;
    scan_en           = 1'b0;
    scan_in           = '0;
    line_ready_mode   = READY_ON;
    cmd_ready_mode    = READY_ON;
    tx_correct_enable = 1'b1;
    tx_timeout        = TX_TIMEOUT;
    tx_spacing        = FRAME_INTERVAL;
    tx_gap_percent    = 0;
    latency_min       = 1 << 30;
    latency_max       = 0;
    latency_check     = 1'b0;
    ready_percent     = 100;
    tx_beat           = 0;
    tx_last_sof       = 0;
    tx_raw_from       = 0;
    tx_pattern        = BEATS_TOGETHER;
    tx_timeouts       = 0;
    tx_window_stalls  = 0;
    sof_beats         = 0;
    steady_sofs       = 0;
    steady_from_ns    = 0.0;
    steady_to_ns      = 0.0;
    failures          = 0;
    x_armed           = 1'b0;
    scan_window       = 1'b0;
    reg_edges         = 0;
    reg_ack_rise_ns   = 0.0;
    reg_ack_rise_edge = 0;
    reg_ack_rises     = 0;
    link_enabled      = 1'b0;
    link_was_up       = 1'b0;
    link_rise_cycle   = 0;
    nak_since_reset   = 1'b0;
    line_hold         = 1'b0;
    cmd_hold          = 1'b0;
    lines_done        = 0;
    commands_done     = 0;
    line_ready_cycles = 0;
    line_beats        = 0;
    cmd_ready_cycles  = 0;
    cmd_beats         = 0;
    naks              = 0;
    reg_reset_edges   = 0;
    reg_armed         = 1'b0;
    reg_req_cycle     = 0;
    reg_ack_cycle     = 0;
    session_restart();

    case (test_name)
      "workload":      watchdog_cycles = 20000;
      "core_reset":    watchdog_cycles = 160000;
      "neighbour":     watchdog_cycles = 150000;
      "gapped":        watchdog_cycles = 40000;
      "stall_step":    watchdog_cycles = 20000;
      "xcheck":        watchdog_cycles = 6000;
      "reset_access":  watchdog_cycles = 100000;
      default:         watchdog_cycles = 60000;
    endcase
    fork
      begin
        while (!(cycle >= watchdog_cycles)) @(posedge core_clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    core_cycles(RESET_SETTLE + 8);
    x_armed = 1'b1;
    repeat (RESET_HOLD) @(posedge reg_clk);
    core_reset_release();
    reg_reset_release();
    core_cycles(4);

    case (test_name)
      "workload":      test_workload();
      "errors":        test_errors();
      "backpressure":  test_backpressure();
      "core_reset":    begin
        test_core_reset();
        next_test();
        test_reset_access();
      end
      "reg_reset":     test_reg_reset();
      "registers":     test_registers();
      "window":        test_window();
      "idle":          begin
        test_idle();
        next_test();
        test_shift();
      end
      "poison_race":   begin
        test_poison_race();
        next_test();
        test_stall_step();
      end
      "quiet_restart": test_quiet_restart();
      "neighbour":     test_neighbour();
      "gapped":        test_gapped();
      "stall_step":    test_stall_step();
      "xcheck":        test_xcheck();
      "reset_access":  test_reset_access();
      "shift":         test_shift();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d frames released, %0d lines, %0d commands, %0d NAKs in %0d cycles", test_name, releases,
             lines_done, commands_done, naks, cycle);
    finish_run();
  end

endmodule
