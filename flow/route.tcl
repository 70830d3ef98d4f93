# =============================================================================
# route.tcl: global and detailed routing, fill and final views
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source flow/report.tcl

# =============================================================================
# Global route
# =============================================================================

# Slice signals stay on M2 to M6 under the top's M7; clocks keep to M4 and up,
# where their wires are priced.
set top_layer [dict get {dlx_slice M6 dlx_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Overflow is accepted here so that the run reaches its reports, and it is
# judged from the congestion report before detailed routing is trusted.
global_route -congestion_report_file $build_dir/route.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute

# =============================================================================
# Repair on global routes
# =============================================================================

# The top's repair under incremental routing had not finished its first
# pass after six minutes, so the design is repaired on the estimate and then
# routed again whole.
#
# Hold is repaired here on the slice only. At the top, the global routes
# priced the tree's long branches up to 19 ps slower at FF than extraction
# later found them, so this stage padded the slices' outputs for hold that
# they had: of the 893 buffers that it inserted with a 10 ps margin, the
# 527 before the assembly registers left at least 37.8 ps of hold slack at
# FF on the routed layout (run R23). The top's hold is repaired after
# routing, on extracted wires, in the ECO stage.
repair_timing -setup -setup_margin 0
if {$level ne "dlx_top"} {
    repair_timing -hold -hold_margin 5
}
detailed_placement
global_route -congestion_report_file $build_dir/route.congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_stage repair

# =============================================================================
# Fill
# =============================================================================

# Decaps go in before detailed routing, because added after it they can
# break spacing to the wires. Every row is filled, as the deck expects, and
# each threshold's implant needs fill of its own.
set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $build_dir/route.antenna.rpt

# =============================================================================
# Results
# =============================================================================

# The database is written ahead of extraction, which drops the router's
# patches. The ECO stage starts from it and writes the level's final views.
write_db $build_dir/route.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef  $build_dir/route.spef
report_stage route
