// =============================================================================
// dlx_reset_sync.sv: reset synchronizer for one clock domain
// =============================================================================

module dlx_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the raw reset are synchronized, because no flop in the
  // design has an asynchronous reset and the clocks run during reset.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
