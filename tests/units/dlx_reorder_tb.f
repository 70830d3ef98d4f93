// =============================================================================
// dlx_reorder_tb.f: sources of the reorder buffer unit testbench
// =============================================================================

rtl/dlx_pkg.sv
rtl/dlx_clock_gate.sv
rtl/models/fakeregfile_128x64.sv
rtl/dlx_ram_128x64.sv
rtl/dlx_reorder.sv
tests/units/dlx_reorder_tb.sv
