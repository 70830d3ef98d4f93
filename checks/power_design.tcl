# =============================================================================
# power_design.tcl: both levels, parasitics and activity for power
# =============================================================================

# Libraries of one corner, the routed netlists and their parasitics
source flow/libraries.tcl
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier dlx_top
read_sdc $::env(POWER_SDC)

read_spef $::env(POWER_TOP_SPEF)
set slices $::env(POWER_SLICES)
foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
}

# Activity of the simulated window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
