# =============================================================================
# dlx_top.common.sdc: top-level loads, derates and clock crossings
# =============================================================================

# =============================================================================
# Board
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# =============================================================================
# Margins
# =============================================================================

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The reorder macros have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# core_clk and reg_clk crossings
# =============================================================================

# The register port meets the core only through two-flop synchronizers on the
# request and acknowledge levels, and address, write data and read data are
# held stable by the four-phase handshake until the synchronized level arrives.
# Every crossing is bounded to one core period, without clock latency, so the
# qualified words settle well before the second synchronizer stage samples.
# Hold has no meaning between unrelated clocks and is removed.
set crossing_bound 677.9

# Request level, address and write data into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge level and read data back to the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold                                -from [get_clocks core_clk] -to [get_clocks reg_clk]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Each raw reset reaches only the first stage of its own reset synchronizer,
# whose two plain flops sample both edges in the reset's own clock. The pin
# is asynchronous to that clock, so the wire is bounded to one core period
# and has no hold check, because the board gives the reset no timing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold                                -from [get_ports {core_rst_n reg_rst_n}]
