# =============================================================================
# place.tcl: scan flops, spares, placement and repair
# =============================================================================

source flow/libraries.tcl
source flow/geometry.tcl
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Scan flops
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, which has the
# same QN output, so the logic is unchanged and the chains simply invert.
# Synchronizer stages are left plain. Until the chains are stitched, SI
# follows D, so the flop captures the same value whatever scan_en holds.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp {sync[^.]*\.stage[12]\$} $name]} continue

    set clock_net [[$inst findITerm CLK] getNet]
    set data_net  [[$inst findITerm D] getNet]
    set out_net   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D]   connect $data_net
    [$scan_flop findITerm SI]  connect $data_net
    [$scan_flop findITerm SE]  connect $scan_enable
    [$scan_flop findITerm QN]  connect $out_net
    incr swapped
}
global_connect
puts "scan flops: $swapped"

# =============================================================================
# Global placement
# =============================================================================

# The top's logic fills only its two strips and the channels, about 30% of
# the core, so its target density is raised to keep the replay and reorder
# logic inside the east strip. At the slice's 0.68 the placer spread it
# along the channels and placed timing lost 150 ps.
set density [dict get {dlx_slice 0.68 dlx_top 0.80} $level]

# The channels along the slice bands are closed while the cells spread. A
# cell in a channel has only the channel's horizontal tracks, because the
# slices close M2 to M6 on either side and M7 runs north to south, and the
# reorder assembly, drawn west by the slices' result pins, had filled the
# east 30 um of the middle channels and overflowed them. Each channel is
# left 5% for the placer's own buffers. The blockages are removed before
# legalization, so that spares, repeaters and hold buffers can still use
# the channels and the taps in them stay legal.
set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "dlx_slice" ? [$inst getBBox] : [continue]}
}]
set channels {}
if {[llength $slices]} {
    set core  [$block getCoreArea]
    set edges [list [$core yMin] [$core yMax]]
    foreach box $slices {
        lappend edges [$box yMin] [$box yMax]
    }
    set band [lindex $slices 0]
    foreach {bottom top} [lsort -integer $edges] {
        if {$top <= $bottom} continue
        set channel [odb::dbBlockage_create $block [$band xMin] $bottom [$band xMax] $top]
        $channel setMaxDensity 5
        lappend channels $channel
    }
}

global_placement -timing_driven -density $density

foreach channel $channels {
    odb::dbBlockage_destroy $channel
}

# =============================================================================
# Spare groups
# =============================================================================

# One group must lie within 25 um of every point of the level. Each region
# of the level's own logic gets the smallest grid whose cell half-diagonal
# stays within 18 um, which leaves 7 um for legalization and the group's own
# width. At the top the regions are the strips and the channels around the
# slices, since each slice covers its own area.
set reach 18.0

proc grid_sites {left bottom width height reach} {
    for {set rows 1} {$height / (2.0 * $rows) >= $reach} {incr rows} {}
    set best {}
    for {set grid_rows $rows} {$grid_rows <= $rows + 3} {incr grid_rows} {
        set half_height [expr {$height / (2.0 * $grid_rows)}]
        set half_width  [expr {sqrt($reach * $reach - $half_height * $half_height)}]
        set grid_columns [expr {int(ceil($width / (2.0 * $half_width)))}]
        if {$best eq "" || $grid_rows * $grid_columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $grid_rows $grid_columns]
        }
    }
    lassign $best grid_rows grid_columns
    set sites {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $grid_columns} {incr column} {
            lappend sites [list [expr {$left + ($column + 0.5) * $width / $grid_columns}] \
                                [expr {$bottom + ($row + 0.5) * $height / $grid_rows}]]
        }
    }
    return $sites
}

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set blocks {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dlx_slice"} {
        lappend blocks $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    }
}

set regions {}
if {![llength $blocks]} {
    lappend regions [list $core_left $core_bottom $core_right $core_top]
} else {
    set blocks [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $blocks]
    set block_left  [expr {[[[lindex $blocks 0] getBBox] xMin] / double($dbu)}]
    set block_right [expr {[[[lindex $blocks 0] getBBox] xMax] / double($dbu)}]
    lappend regions [list $core_left $core_bottom $block_left $core_top]
    lappend regions [list $block_right $core_bottom $core_right $core_top]
    set gap_bottom $core_bottom
    foreach inst $blocks {
        set gap_top [expr {[[$inst getBBox] yMin] / double($dbu)}]
        if {$gap_top > $gap_bottom} {
            lappend regions [list $block_left $gap_bottom $block_right $gap_top]
        }
        set gap_bottom [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
    if {$core_top > $gap_bottom} {
        lappend regions [list $block_left $gap_bottom $block_right $core_top]
    }
}

set sites {}
foreach region $regions {
    lassign $region left bottom right top
    lappend sites {*}[grid_sites $left $bottom [expr {$right - $left}] [expr {$top - $bottom}] $reach]
}

# A site on a macro moves to the nearest point 1 um outside it, so that the
# legalizer does not carry the group off on its own.
set moved_sites {}
foreach site $sites {
    lassign $site x y
    foreach macro $macros {
        set box   [$macro getBBox]
        set left   [expr {[$box xMin] / double($dbu) - 1.0}]
        set bottom [expr {[$box yMin] / double($dbu) - 1.0}]
        set right  [expr {[$box xMax] / double($dbu) + 1.0}]
        set top    [expr {[$box yMax] / double($dbu) + 1.0}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set exits {}
        if {$left > $core_left}     { lappend exits [list [expr {$x - $left}]   $left   $y] }
        if {$right < $core_right}   { lappend exits [list [expr {$right - $x}]  $right  $y] }
        if {$bottom > $core_bottom} { lappend exits [list [expr {$y - $bottom}] $x $bottom] }
        if {$top < $core_top}       { lappend exits [list [expr {$top - $y}]    $x $top] }
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
    }
    lappend moved_sites [list $x $y]
}
set sites $moved_sites

# The status register is read through the core-side access decode, so its
# group sits at the access address registers.
set change_sites [dict create \
    dlx_slice {*u_chien.roots_so_far* *u_chien.group_count*} \
    dlx_top   {*u_regs.access_address*}]
set change_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pattern [dict get $change_sites $level] {
        if {[string match $pattern [$inst getName]]} {
            lappend change_registers $inst
            break
        }
    }
}
if {![llength $change_registers]} {
    error "no register matches [dict get $change_sites $level] for the extra spare group"
}
lappend sites [centre_of $change_registers]

# Spare flops clock from the leaf net of the nearest core_clk register, so
# that an ECO needs no new clock branch.
set register_clock [$block findBTerm reg_clk]
set register_clock [expr {$register_clock eq "NULL" ? "" : [$register_clock getNet]}]
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $register_clock} continue
    lappend registers $inst
}

set spare_masters {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    xor2_0  XOR2x1_ASAP7_75t_R
    ao22_0  AO22x1_ASAP7_75t_R
    flop_0  SDFHx1_ASAP7_75t_R
}
set spare_area 0.0
set group 0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]

    foreach {role master} $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm connect $low
            }
        }
        lappend members $inst
    }

    set flop [$block findInst spare_${group}_flop_0]
    set nearest ""
    set nearest_distance 1e12
    foreach register $registers {
        set box [$register getBBox]
        set distance [expr {abs([$box xCenter] / double($dbu) - $x) + abs([$box yCenter] / double($dbu) - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $register
            set nearest_distance $distance
        }
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]

    set group_width 0.0
    foreach inst $members {
        set group_width [expr {$group_width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set offset [expr {-$group_width / 2.0}]
    foreach inst $members {
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set offset [expr {$offset + [$master getWidth] / double($dbu)}]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {$inst ne $flop} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    incr group
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts [format "spare groups: %d in %d regions, %.1f um2, %.2f%% of cell area" \
    $group [llength $regions] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
if {$spare_area > 0.02 * $cell_area} {
    error "spare groups take more than 2% of the cell area"
}

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they were legalized, so later stages move logic round
# them and the coverage holds.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place.paths.rpt
report_worst_slack -max                                                       > $build_dir/place.slack.rpt
report_tns                                                                   >> $build_dir/place.slack.rpt
report_design_area                                                           >> $build_dir/place.slack.rpt

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
