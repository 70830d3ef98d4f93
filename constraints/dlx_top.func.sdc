# =============================================================================
# dlx_top.func.sdc: link decoder top, functional mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 677.9 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

# Functional mode holds every clock gate and scan mux out of test.
set_case_analysis 0 [get_ports scan_en]

source constraints/dlx_top.common.sdc

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_side     [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# PCS
set pcs_inputs [get_ports {pcs_valid pcs_sof pcs_data[*]}]
set_input_delay {*}$core_side -max 270 $pcs_inputs
set_input_delay {*}$core_side -min 0   $pcs_inputs

# Memory streams
set memory_inputs  [get_ports {mem_line_ready mem_cmd_ready}]
set memory_outputs [get_ports {mem_line_valid mem_line_last mem_line_data[*] mem_cmd_valid mem_cmd_data[*]}]
set_input_delay  {*}$core_side -max 340 $memory_inputs
set_input_delay  {*}$core_side -min 0   $memory_inputs
set_output_delay {*}$core_side -max 305 $memory_outputs
set_output_delay {*}$core_side -min 0   $memory_outputs

# Link control
set link_outputs [get_ports {lnk_up lnk_nak_valid lnk_nak_seq[*] lnk_ack_seq[*]}]
set_output_delay {*}$core_side -max 370 $link_outputs
set_output_delay {*}$core_side -min 0   $link_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_side -max 4000 $register_inputs
set_input_delay  {*}$register_side -min 0    $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0    $register_outputs

# Scan
# The scan ports carry no functional transfer, so in this mode they have no
# outside budget. The tester's budget binds them in shift mode. Chain 7 holds
# the reg_clk registers and stays on that clock. Sign-off's port check wants
# a -max above zero here (run R17), so each port takes the smallest delay
# that these constraints state, 1 ps, and keeps the rest of the cycle.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain != 7} {
        lappend core_chains $chain
    }
}
set scan_inputs  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core_side -max 1 $scan_inputs
set_input_delay  {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max 1 $scan_outputs
set_output_delay {*}$core_side -min 0 $scan_outputs

set_input_delay  {*}$register_side -max 1 [get_ports {scan_in[7]}]
set_input_delay  {*}$register_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -max 1 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[7]}]

# Resets
# The raw resets are asynchronous. A zero delay on each one's own clock only
# makes the ports timed, and the bound in the common constraints governs them.
set_input_delay {*}$core_side     0 [get_ports core_rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
