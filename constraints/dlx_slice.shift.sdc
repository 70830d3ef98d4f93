# =============================================================================
# dlx_slice.shift.sdc: decoder slice, scan shift mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 5000 [get_ports core_clk]

# Shift mode opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/dlx_slice.common.sdc

# =============================================================================
# Port budgets
# =============================================================================

# The top gives the tester 2 ns on its own ports and keeps 500 ps for its
# wiring between those ports and the slice, so the slice sees 2.5 ns outside.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

set slice_inputs  [get_ports {core_rst_n in_wake in_valid in_first in_data[*] in_tag[*] cfg_correct_en scan_in[*]}]
set slice_outputs [get_ports {out_valid out_first out_last out_data[*] out_tag[*] out_fail out_err_count[*] scan_out[*]}]
set_input_delay  {*}$core_side -max 2500 $slice_inputs
set_input_delay  {*}$core_side -min 0    $slice_inputs
set_output_delay {*}$core_side -max 2500 $slice_outputs
set_output_delay {*}$core_side -min 0    $slice_outputs
