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
global_placement -timing_driven -density $density

# =============================================================================
# Spare groups
# =============================================================================

# One group must lie within 25 um of every point of the core. The grid is the
# smallest whose cell half-diagonal stays under 24 um, and extra groups sit
# at the registers where revision A1 changes logic: the Chien root counter in
# the slice and the status register at the top.
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set reach 24.0

set best {}
for {set rows 1} {$core_height / (2.0 * $rows) >= $reach} {incr rows} {}
for {set grid_rows $rows} {$grid_rows <= $rows + 3} {incr grid_rows} {
    set half_height [expr {$core_height / (2.0 * $grid_rows)}]
    set half_width  [expr {sqrt($reach * $reach - $half_height * $half_height)}]
    set grid_columns [expr {int(ceil($core_width / (2.0 * $half_width)))}]
    if {$best eq "" || $grid_rows * $grid_columns < [lindex $best 0] * [lindex $best 1]} {
        set best [list $grid_rows $grid_columns]
    }
}
lassign $best grid_rows grid_columns

set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        lappend sites [list [expr {$core_left + ($column + 0.5) * $core_width / $grid_columns}] \
                            [expr {$core_bottom + ($row + 0.5) * $core_height / $grid_rows}]]
    }
}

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

# Spare flops clock from the leaf net of the nearest register, so that an
# ECO needs no new clock branch.
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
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

    set offset 0.0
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
puts [format "spare groups: %d on a %d x %d grid, %.1f um2, %.2f%% of cell area" \
    $group $grid_columns $grid_rows $spare_area [expr {100.0 * $spare_area / $cell_area}]]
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
