# =============================================================================
# dlx_top.floorplan.tcl: top outline, slice bands, macros, pins and grid
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design dlx_top
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Outline
# =============================================================================

# The data flow runs west to east: PCS pins and the dispatcher in the west
# strip, the four slice bands, then the reorder buffer, replay, drain and
# registers in the east strip by the memory pins. Bands are stacked north to
# south with equal channels, which hold the top's repeaters and taps. The
# slice was sized for the top's aspect, so the die follows from its abstract.
source flow/outline.tcl

set slice_master [$db findMaster dlx_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set core_width  [expr {$west_strip + $channel + $slice_width + $channel + $east_strip}]
set core_height [expr {4 * $slice_height + 5 * $channel}]
set rows  [expr {int(ceil($core_height / $row_pitch - 1e-6))}]
set sites [expr {int(ceil($core_width / $site_pitch - 1e-6))}]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die         [$block getDieArea]
puts [format "top die %.2f x %.2f um, aspect %.2f" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]

set_routing_layers -signal M2-M7 -clock M2-M7

# =============================================================================
# Slice bands
# =============================================================================

set slices [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "dlx_slice" ? [$inst getName] : [continue]}
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "expected u_slice0 to u_slice3, found $slices"
}

set slice_left [expr {$core_left + $west_strip + $channel}]
foreach slice $slices {
    set band [string index $slice end]
    set slice_bottom [expr {$core_top - ($band + 1) * ($slice_height + $channel)}]
    place_macro -macro_name $slice -location [list $slice_left $slice_bottom] -orientation R0
    [$block findInst $slice] setPlacementStatus FIRM
}

# =============================================================================
# Reorder macros
# =============================================================================

# The eight macros stand back to back in two columns of four in the middle of
# the east strip. The west column faces its pins to the write-back logic that
# comes from the slices, the east column to the drain and the memory pins, and
# each side keeps rows of over 14 um so that they get taps.
set reorder [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $reorder] != 8} {
    error "expected eight reorder macros, found [llength $reorder]"
}

set macro_master [$db findMaster fakeregfile_128x64]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set strip_middle [expr {$core_right - $east_strip / 2.0}]
set stack_bottom [expr {($core_bottom + $core_top) / 2.0 - 2 * $macro_height}]

foreach macro $reorder index {0 1 2 3 4 5 6 7} {
    set y [expr {$stack_bottom + ($index % 4) * $macro_height}]
    if {$index < 4} {
        place_macro -macro_name $macro -location [list [expr {$strip_middle - $macro_width}] $y] -orientation R0
    } else {
        place_macro -macro_name $macro -location [list $strip_middle $y] -orientation MY
    }
    [$block findInst $macro] setPlacementStatus FIRM
}

# Hold buffers at the macro pins need room, so the strips in front of both
# pin edges may be filled to half their density only.
set strip 5.0
set stack_top [expr {$stack_bottom + 4 * $macro_height}]
foreach {left right} [list [expr {$strip_middle - $macro_width - $strip}] [expr {$strip_middle - $macro_width}] \
                           [expr {$strip_middle + $macro_width}] [expr {$strip_middle + $macro_width + $strip}]] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($stack_top * $dbu)}]]
    $blockage setMaxDensity 50
}

# =============================================================================
# Pins
# =============================================================================

set north_east [format "top:%.2f-%.2f" [expr {$core_right - $east_strip}] $core_right]

# The clock pin stands below the slices' own clock pins, so that the trunk
# to them runs straight up from it.
set slice_clock [[$slice_master findMTerm core_clk] getBBox]
set slice_clock_x [expr {$slice_left + [$slice_clock xCenter] / double($dbu)}]
set clock_pin [format "bottom:%.2f-%.2f" [expr {$slice_clock_x - 2.0}] [expr {$slice_clock_x + 2.0}]]
set_io_pin_constraint -region left:*      -pin_names [get_ports {pcs_*}]
set_io_pin_constraint -region right:*     -pin_names [get_ports {mem_*}]
set_io_pin_constraint -region $north_east -pin_names [get_ports {lnk_* reg_*}]
set_io_pin_constraint -region $clock_pin  -pin_names [get_ports core_clk]

# Each slice has its scan pins on its south edge, so its eight chains leave
# by the west edge beside the channel below it and reach the slice along
# that channel. From the north and south edges they crossed up to three
# slices on M7, the only layer that the top has over a slice, which the
# grid needs too. The top's own chains stay on the south edge.
set south_scan {core_rst_n scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend south_scan [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]
}
set_io_pin_constraint -region bottom:* -pin_names [get_ports $south_scan]
foreach slice $slices {
    set band [string index $slice end]
    set slice_bottom [expr {$core_top - ($band + 1) * ($slice_height + $channel)}]
    set names {}
    for {set chain [expr {8 * ($band + 1)}]} {$chain < 8 * ($band + 2)} {incr chain} {
        lappend names [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]
    }
    set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$slice_bottom - $channel}] $slice_bottom] \
        -pin_names [get_ports $names]
}
set_io_pin_constraint -group -order       -pin_names [get_ports {pcs_data[*]}]
set_io_pin_constraint -group -order       -pin_names [get_ports {mem_line_data[*]}]
set_io_pin_constraint -group -order       -pin_names [get_ports {mem_cmd_data[*]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# =============================================================================
# Taps and power grid
# =============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

source flow/pdn.tcl

# The bump array stands for the chip's and keeps the places it was first
# built with: a column of each rail every 25 um, on the M9 straps of the
# grid's first pair and every second pair after it, one bump every 50 um
# along a column from 20.82 um (VDD) and 41.50 um (VSS) above the core's
# lower edge. The straps that the grid adds between them carry no bump. A
# bump's pad is 8 um across and lands on 8 um of its strap, so it is written
# as three supply sources 4 um apart for the IR-drop analysis.
set first_column [expr {$core_left + 5.0}]
set bumps [open $build_dir/bumps.toml w]
foreach net_name {VDD VSS} {
    set column [expr {$first_column + ($net_name eq "VDD" ? 6.25 : 0.0)}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {[$box xCenter] / double($dbu)}]
            set phase [expr {fmod($x - $column + 1000.0, 25.0)}]
            if {$phase > 0.01 && $phase < 24.99} continue
            lappend straps [list $x [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set straps [lsort -real -index 0 -unique $straps]
    set first_row [expr {$core_bottom + ($net_name eq "VDD" ? 20.82 : 41.50)}]
    set points {}
    foreach strap $straps {
        lassign $strap x bottom top
        for {set y $first_row} {$y + 4.0 < $top} {set y [expr {$y + 50.0}]} {
            foreach dy {-4.0 0.0 4.0} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
            }
        }
    }
    puts $bumps "sources.$net_name = \[[join $points {, }]\]"
}
close $bumps

# =============================================================================
# Results
# =============================================================================

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
