// =============================================================================
// ram_128x64_free.sv: reorder memory stand-in with free read data
// =============================================================================

// The read data is left undriven, and the proof scripts give it any value.
module dlx_ram_128x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

endmodule
