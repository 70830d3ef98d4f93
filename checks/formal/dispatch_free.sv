// =============================================================================
// dispatch_free.sv: proof that a start of frame finds a free slice
// =============================================================================

// At the built width a slice is busy for 8 or 9 cycles a frame, and frames
// complete at most every four cycles, so at most three slices are busy at
// once. The door-drop term of CNT_DROP for a frame with no free slice is then
// never taken, which is why sign-off's mutant check cannot catch a change to
// it (survivor 29 of the top, run R12). Every beat then also finds its
// section read out, so no frame is dropped after its beat 0.
module dispatch_free
  import dlx_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 pcs_valid,
  input  logic                 pcs_sof,
  input  logic [BEAT_BITS-1:0] pcs_data,
  input  logic                 lnk_up
);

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
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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
  // Start from reset
  // ===========================================================================

  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ===========================================================================
  // Free slice
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (reset_seen) begin
      assert (u_dispatch.any_free);
      assert (!u_dispatch.beat_lost);
    end
  end

  // Three slices busy at once
  always_ff @(posedge core_clk) begin
    if (reset_seen) begin
      cover (!u_dispatch.slice_free[0] && !u_dispatch.slice_free[1] && !u_dispatch.slice_free[2]);
    end
  end

endmodule
