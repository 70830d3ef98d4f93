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
# or the register block, so each budget is the top's share of one core period,
# counted from the mean clock arrival at each level's own registers. The skew
# limit of 120 ps is charged to the top's side:
#
#   into the slice   launch flop and buffer 130, channel wire 40, skew 120   300 ps
#   out of it        skew 120, wire 40, setup 31, window test logic 200     400 ps
#
# The slice keeps 357.9 ps from its pin to its first flop and 257.9 ps from
# its last flop to its pin. The reset is the top's synchronized and registered
# reset, so it is timed like any other input.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# Frame input and control
set slice_inputs [get_ports {core_rst_n in_wake in_valid in_first in_data[*] in_tag[*] cfg_correct_en}]
set_input_delay {*}$core_side -max 300 $slice_inputs
set_input_delay {*}$core_side -min 0   $slice_inputs

# Corrected output
set slice_outputs [get_ports {out_valid out_first out_last out_data[*] out_tag[*] out_fail out_err_count[*]}]
set_output_delay {*}$core_side -max 400 $slice_outputs
set_output_delay {*}$core_side -min 0   $slice_outputs

# Scan
set_input_delay  {*}$core_side -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_side -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0   [get_ports {scan_out[*]}]
