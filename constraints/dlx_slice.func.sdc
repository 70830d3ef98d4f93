# =============================================================================
# dlx_slice.func.sdc: decoder slice, functional mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 677.9 [get_ports core_clk]

# Functional mode holds every clock gate and scan mux out of test.
set_case_analysis 0 [get_ports scan_en]

source constraints/dlx_slice.common.sdc

# =============================================================================
# Port budgets
# =============================================================================

# Every slice port meets a top-level flop in the dispatcher, the reorder unit
# or the register block, so each budget is the top's share of one core period
# (657.9 ps after 20 ps of uncertainty), counted from the mean clock arrival
# at each level's own registers:
#
#   clock-to-output or setup of the top-level flop    55 ps
#   top-level wire and repeaters, channel and strip   125 ps
#   clock skew across the hierarchy (limit)           120 ps
#   outside budget                                    300 ps
#
# The slice keeps 357.9 ps from its pin to its first flop, or from its last
# flop to its pin. The reset is the top's synchronized and registered reset,
# so it is timed like any other input.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# Frame input and control
set slice_inputs [get_ports {core_rst_n in_wake in_valid in_first in_data[*] in_tag[*] cfg_correct_en}]
set_input_delay {*}$core_side -max 300 $slice_inputs
set_input_delay {*}$core_side -min 0   $slice_inputs

# Corrected output
set slice_outputs [get_ports {out_valid out_first out_last out_data[*] out_tag[*] out_fail out_err_count[*]}]
set_output_delay {*}$core_side -max 300 $slice_outputs
set_output_delay {*}$core_side -min 0   $slice_outputs

# Scan
set_input_delay  {*}$core_side -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_side -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0   [get_ports {scan_out[*]}]
