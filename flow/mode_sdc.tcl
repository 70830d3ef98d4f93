# =============================================================================
# mode_sdc.tcl: constraints of one mode from a routed database
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $build_dir/final.$::env(MODE).sdc
