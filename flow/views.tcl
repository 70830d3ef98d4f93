# =============================================================================
# views.tcl: abstract and timing view of a routed level
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set level     $::env(LEVEL)

read_db $build_dir/final.odb

# The timing model would count the board driver of the constraints into
# every arc, so the views are written with no driving cell on the ports.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
