# =============================================================================
# routed_timing.tcl: a timer session on a routed level at one corner and mode
# =============================================================================

# Sourced by the project's path and slack reports. Reads BUILD_DIR/final.odb
# with the flow's extracted parasitics (final.spef) at CORNER, under the
# mode's constraints (SDC) with the tree's propagated clocks, and leaves
# build_dir set.

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
