# =============================================================================
# views.tcl: slice abstract and timing view for one corner
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)

read_db $build_dir/place.odb

# The timing model would count the board driver of the slice constraints into
# every arc, so the views are written with no driving cell on the ports.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name dlx_slice_$corner -cell_name dlx_slice $views_dir/dlx_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dlx_slice.lef
}
