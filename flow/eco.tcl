# =============================================================================
# eco.tcl: timing repair on the routed database
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source flow/report.tcl

# =============================================================================
# Repair
# =============================================================================

# The last setup and hold misses of a routed level are single endpoints
# behind detours of the detailed router. They are repaired on extracted
# parasitics, with the changed nets routed again in place, so that the rest
# of the layout keeps its wires. A level that met both after routing keeps
# its routed database unchanged.
#
# On the slice, hold keeps the margin of the route stage. The top's hold is
# repaired here alone after the tree stage, with a margin of 5 ps: on the
# routed top of run R22, sign-off's hold slack came within 2.6 ps of this
# extraction's at every endpoint with less than 15 ps (run R23).
set routed [open $build_dir/route.rpt]
set figures [read $routed]
close $routed
if {![regexp -line {^worst slack max (\S+)} $figures -> setup_slack] ||
    ![regexp -line {^worst slack min (\S+)} $figures -> hold_slack]} {
    error "no worst slack in $build_dir/route.rpt"
}
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set hold_margin 5
set hold_floor  [dict get {dlx_slice 0 dlx_top 5} $level]
if {$setup_slack < 0 || $hold_slack < $hold_floor} {
    set top_layer   [dict get {dlx_slice M6 dlx_top M7} $level]
    source $::env(ECO_REPAIR)
} else {
    puts [format "routed slack met (setup %s ps, hold %s ps), no repair" $setup_slack $hold_slack]
}

# =============================================================================
# Results
# =============================================================================

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc     $build_dir/final.sdc

extract_parasitics {*}$extraction
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
report_stage final
