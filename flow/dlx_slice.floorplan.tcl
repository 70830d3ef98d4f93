# =============================================================================
# dlx_slice.floorplan.tcl: slice outline, macros, pins, taps and grid
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design dlx_slice
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# =============================================================================
# Outline
# =============================================================================

# The slice's area comes from 57% starting utilization of the synthesized
# cells and the two frame-buffer macros, and its height from the top's aspect.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

source flow/outline.tcl
lassign [slice_core_size [expr {$cell_area / $slice_utilization}]] rows sites

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
puts [format "slice core %.2f x %.2f um, cells %.1f um2" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area]

set_routing_layers -signal M2-M6 -clock M2-M6

# =============================================================================
# Frame-buffer macros
# =============================================================================

# Both macros sit back to back at the middle of the slice, against the north
# core edge, so that the rows under them stay whole. The even-row macro faces
# its pins west to the syndrome and write side, the odd-row macro faces east
# to the Chien correction, and each pin edge keeps a strip of free rows.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
    error "expected two frame-buffer macros, found [llength $macros]"
}

set middle [expr {($core_left + $core_right) / 2.0}]
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_bottom [expr {$core_top - $macro_height}]
if {$macro_bottom < $core_bottom} {
    error [format "frame-buffer macros (%.2f um) are taller than the slice core" $macro_height]
}

place_macro -macro_name [[lindex $macros 0] getName] -location [list [expr {$middle - $macro_width}] $macro_bottom] -orientation R0
place_macro -macro_name [[lindex $macros 1] getName] -location [list $middle $macro_bottom] -orientation MY
foreach macro $macros {
    $macro setPlacementStatus FIRM
}

# Hold buffers and the macros' own flops need room at the pin edges, so the
# placer may fill a strip in front of each edge to half its density only.
set strip 6.0
foreach {left right} [list [expr {$middle - $macro_width - $strip}] [expr {$middle - $macro_width}] \
                           [expr {$middle + $macro_width}] [expr {$middle + $macro_width + $strip}]] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
    $blockage setMaxDensity 50
}

# =============================================================================
# Pins
# =============================================================================

set_io_pin_constraint -region left:*   -pin_names [get_ports {in_*}]
set_io_pin_constraint -region right:*  -pin_names [get_ports {out_* cfg_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {core_clk core_rst_n scan_*}]
set_io_pin_constraint -group -order    -pin_names [get_ports {in_data[*]}]
set_io_pin_constraint -group -order    -pin_names [get_ports {out_data[*]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# =============================================================================
# Taps and power grid
# =============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

source flow/pdn.tcl

# =============================================================================
# Results
# =============================================================================

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
