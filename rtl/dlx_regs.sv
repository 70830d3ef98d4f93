// =============================================================================
// dlx_regs.sv: register port, handshake crossing and counters
// =============================================================================

module dlx_regs
  import dlx_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  output logic                     link_enable,
  output logic                     correct_enable,
  output logic [15:0]              quiet_cycles,
  output logic [15:0]              stall_timeout,

  input  logic                     lnk_up,
  input  logic [SEQ_BITS-1:0]      head,
  input  logic [SEQ_BITS-1:0]      lnk_ack_seq,

  input  logic                     event_frame,
  input  logic                     event_drop,
  input  logic                     event_down,
  input  logic [2:0]               count_corrected,
  input  logic [5:0]               count_bits,
  input  logic [2:0]               count_failed,
  input  logic [2:0]               count_unident,
  input  logic [2:0]               count_discard,
  input  logic                     count_nak,
  input  logic                     count_poison,
  input  logic                     count_released
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [REG_ADDR_BITS-1:0] ADDR_ID            = 16'h0000;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CTRL          = 16'h0004;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_QUIET         = 16'h0008;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_STALL_TIMEOUT = 16'h000C;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_STATUS        = 16'h0010;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_COUNTERS      = 16'h0020;

  localparam logic [REG_DATA_BITS-1:0] ID_VALUE           = 32'h444C_5800;
  localparam logic [15:0]              QUIET_RESET        = 16'd512;
  localparam logic [15:0]              STALL_RESET        = 16'd1024;

  localparam int COUNTERS      = 11;
  localparam int COUNTER_FRAMES    = 0;
  localparam int COUNTER_CORRECTED = 1;
  localparam int COUNTER_BITS      = 2;
  localparam int COUNTER_FAILED    = 3;
  localparam int COUNTER_UNIDENT   = 4;
  localparam int COUNTER_DISCARD   = 5;
  localparam int COUNTER_DROP      = 6;
  localparam int COUNTER_DOWN      = 7;
  localparam int COUNTER_NAK       = 8;
  localparam int COUNTER_POISON    = 9;
  localparam int COUNTER_RELEASED  = 10;

  // ===========================================================================
  // Register clock side
  // ===========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t              port_state;
  logic                     request_pin;
  logic                     write_pin;
  logic [REG_ADDR_BITS-1:0] address_pin;
  logic [REG_DATA_BITS-1:0] data_pin;
  logic                     request_level;
  logic                     hold_write;
  logic [REG_ADDR_BITS-1:0] hold_address;
  logic [REG_DATA_BITS-1:0] hold_data;
  logic                     ack_seen;
  logic [1:0]               settle_count;
  logic                     ack_level;
  logic                     core_running;
  logic [REG_DATA_BITS-1:0] read_hold;

  // Pin flops
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_pin   <= reg_we;
    address_pin <= reg_addr;
    data_pin    <= reg_wdata;
  end

  // Crossings from the core
  dlx_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // Handshake
  // After a register reset the acknowledge synchronizer first has to show
  // the core's real level, so no request starts until it has settled.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state    <= PORT_IDLE;
      settle_count  <= 2'd0;
      request_level <= 1'b0;
      hold_write    <= 1'b0;
      hold_address  <= '0;
      hold_data     <= '0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      case (port_state)
        PORT_IDLE: begin
          if (request_pin && !ack_seen && settle_count == 2'd3) begin
            port_state    <= PORT_WAIT;
            request_level <= 1'b1;
            hold_write    <= write_pin;
            hold_address  <= address_pin;
            hold_data     <= data_pin;
          end
        end
        // The request level falls as soon as the core has answered, not when
        // the host lets go of reg_req, so that a core reset while reg_ack is
        // high cannot make the core perform the access a second time.
        PORT_WAIT: begin
          if (ack_seen) begin
            port_state    <= PORT_DONE;
            request_level <= 1'b0;
            reg_ack       <= 1'b1;
            reg_rdata     <= read_hold;
          end
        end
        PORT_DONE: begin
          if (!request_pin) begin
            port_state <= PORT_IDLE;
            reg_ack    <= 1'b0;
            reg_rdata  <= '0;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Core clock side
  // ===========================================================================

  logic                     request_seen;
  logic                     request_new;
  logic                     access_pending;
  logic                     access_write;
  logic [REG_ADDR_BITS-1:2] access_address;
  logic [15:0]              access_data;
  logic                     write_strobe;
  logic [REG_DATA_BITS-1:0] read_value;
  logic [REG_DATA_BITS-1:0] counter [COUNTERS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // The request synchronizer, the acknowledge level and the read data keep
  // their state through a core reset. The reg_clk side sees the core reset
  // only two edges late, so it can still take an acknowledge given before
  // the reset, and must then find the read data of that access. An access
  // already answered is therefore not performed again after the reset.
  dlx_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // The held address and data are stable while the request level is high,
  // so they are sampled once the synchronized level shows it.
  assign request_new = core_running && request_seen && !ack_level && !access_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= request_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_pending && core_rst_n) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (request_new) begin
      access_write   <= hold_write;
      access_address <= hold_address[REG_ADDR_BITS-1:2];
      access_data    <= hold_data[15:0];
    end
  end

  assign write_strobe = access_pending && access_write;

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [REG_ADDR_BITS-1:0] word_address;

  assign word_address = {access_address, 2'b00};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable    <= 1'b0;
      correct_enable <= 1'b1;
      quiet_cycles   <= QUIET_RESET;
      stall_timeout  <= STALL_RESET;
    end else if (write_strobe) begin
      case (word_address)
        ADDR_CTRL: begin
          link_enable    <= link_enable || access_data[0];
          correct_enable <= access_data[1];
        end
        ADDR_QUIET: begin
          quiet_cycles   <= access_data[15:0];
        end
        ADDR_STALL_TIMEOUT: begin
          stall_timeout  <= access_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [5:0] increment [COUNTERS];

  assign increment[COUNTER_FRAMES]    = 6'(event_frame);
  assign increment[COUNTER_CORRECTED] = 6'(count_corrected);
  assign increment[COUNTER_BITS]      = count_bits;
  assign increment[COUNTER_FAILED]    = 6'(count_failed);
  assign increment[COUNTER_UNIDENT]   = 6'(count_unident);
  assign increment[COUNTER_DISCARD]   = 6'(count_discard);
  assign increment[COUNTER_DROP]      = 6'(event_drop);
  assign increment[COUNTER_DOWN]      = 6'(event_down);
  assign increment[COUNTER_NAK]       = 6'(count_nak);
  assign increment[COUNTER_POISON]    = 6'(count_poison);
  assign increment[COUNTER_RELEASED]  = 6'(count_released);

  // A write and an increment in one cycle leave the counter at zero
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [REG_DATA_BITS:0] sum;

    assign sum = {1'b0, counter[c]} + (REG_DATA_BITS + 1)'(increment[c]);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[c] <= '0;
      end else if (write_strobe && word_address == ADDR_COUNTERS + REG_ADDR_BITS'(4 * c)) begin
        counter[c] <= '0;
      end else if (sum[REG_DATA_BITS]) begin
        counter[c] <= '1;
      end else begin
        counter[c] <= sum[REG_DATA_BITS-1:0];
      end
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {30'd0, correct_enable, link_enable};
      ADDR_QUIET:         read_value = {16'd0, quiet_cycles};
      ADDR_STALL_TIMEOUT: read_value = {16'd0, stall_timeout};
      ADDR_STATUS:        read_value = {8'd0, lnk_ack_seq, head, 7'd0, lnk_up};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (word_address == ADDR_COUNTERS + REG_ADDR_BITS'(4 * c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access_pending && core_rst_n) begin
      read_hold <= read_value;
    end
  end

endmodule
