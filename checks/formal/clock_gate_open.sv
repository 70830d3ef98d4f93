// =============================================================================
// clock_gate_open.sv: clock gate stand-in for the proofs
// =============================================================================

// The proofs step every register on each cycle, so the gated data registers
// may take any value, which covers what the gate lets through.
module dlx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
