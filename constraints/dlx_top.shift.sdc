# =============================================================================
# dlx_top.shift.sdc: link decoder top, scan shift mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]

# Shift mode opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/dlx_top.common.sdc

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_side     [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# Tester, core domain
# Chain 7 holds the reg_clk registers, so its two ports are timed on reg_clk.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain != 7} {
        lappend core_chains $chain
    }
}
set core_inputs  [get_ports [concat {pcs_valid pcs_sof pcs_data[*] mem_line_ready mem_cmd_ready} \
                                    [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [concat {mem_line_valid mem_line_last mem_line_data[*] mem_cmd_valid mem_cmd_data[*]
                                     lnk_up lnk_nak_valid lnk_nak_seq[*] lnk_ack_seq[*]} \
                                    [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay  {*}$core_side -max 2000 $core_inputs
set_input_delay  {*}$core_side -min 0    $core_inputs
set_output_delay {*}$core_side -max 2000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

# Tester, register domain
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$register_side -max 2000 $register_inputs
set_input_delay  {*}$register_side -min 0    $register_inputs
set_output_delay {*}$register_side -max 2000 $register_outputs
set_output_delay {*}$register_side -min 0    $register_outputs

# Resets
# The raw resets are asynchronous. A zero delay on each one's own clock only
# makes the ports timed, and the bound in the common constraints governs them.
set_input_delay {*}$core_side     0 [get_ports core_rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
