# =============================================================================
# ir_grid.tcl: static drop of the top's grid with the slices' current spread
# =============================================================================

# Layer resistances: the platform's wire values (ohm per um at the layer's
# default width, times that width, give ohm per square) and via values (ohm
# per cut). The platform gives M8 and M9 none; they take M7's sheet value,
# since their straps are drawn as wide as the kit allows and no thicker
# metal is described.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef $::env(IR_MACRO_LEFS) {
    read_lef $macro_lef
}
read_lef $::env(IR_SLICE_LEF)
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Layer resistances
# =============================================================================

set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set layer_ohms {}
foreach line [split $rc_text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> layer kohm_um]} {
        set width_um [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
        dict set layer_ohms $layer [expr {$kohm_um * 1000.0 * $width_um}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        dict set layer_ohms $via [expr {$kohm * 1000.0}]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $layer_ohms $layer]} {
        error "ir_grid: no resistance of $layer in $platform_dir/setRC.tcl"
    }
}
foreach layer {M8 M9} {
    dict set layer_ohms $layer [dict get $layer_ohms M7]
}
dict for {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
    puts [format "ir_grid: %s %.4f ohm" $layer $ohms]
}

# =============================================================================
# Instance power
# =============================================================================

# A slice takes the larger of the configured block figure and its simulated
# power on the workload with the limits' figures for its own macros added.
set add_mw [dict create {*}$::env(IR_ADD_MW)]
set cells_file [open $::env(IR_CELLS)]
set watts [dict create]
set slice_w [dict create]
foreach line [split [read $cells_file] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq "cell"} {
        dict set watts [lindex $line 1] [lindex $line 2]
    } elseif {[llength $line] == 3 && [lindex $line 0] eq "slice"} {
        set simulated [expr {[lindex $line 2] + [dict get $add_mw slice_macros] / 1000.0}]
        set figure [expr {max($simulated, [dict get $add_mw dlx_slice] / 1000.0)}]
        dict set slice_w [lindex $line 1] $figure
        puts [format "ir_grid: %s simulated %.2f mW, configured %.2f mW, taken %.2f mW" [lindex $line 1] \
            [expr {1000.0 * $simulated}] [dict get $add_mw dlx_slice] [expr {1000.0 * $figure}]]
    }
}
close $cells_file
if {[dict size $watts] == 0 || [dict size $slice_w] == 0} {
    error "ir_grid: no instance power in $::env(IR_CELLS)"
}

set powered 0
set missing 0
set total_w 0.0
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set power  0.0
    if {[dict exists $slice_w $name]} {
        set power [dict get $slice_w $name]
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        if {[dict exists $add_mw $master]} {
            set power [expr {$power + [dict get $add_mw $master] / 1000.0}]
        }
    } elseif {![[$inst getMaster] isBlock] && ![string match {*FILLER*} $master] &&
              ![string match {*TAPCELL*} $master] && ![string match {*DECAP*} $master]} {
        incr missing
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_w [expr {$total_w + $power}]
    incr powered
}
if {$missing > 0} {
    error "ir_grid: $missing logic instances of the layout have no power in $::env(IR_CELLS)"
}
puts [format "ir_grid: %d instances, %.3f mW" $powered [expr {1000.0 * $total_w}]]

# =============================================================================
# Feed points and solution
# =============================================================================

set sources_file [open $::env(IR_SOURCES)]
set sources [split [string trim [read $sources_file]] \n]
close $sources_file

foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        error "ir_grid: no net $net_name in $::env(IR_DEF)"
    }
    set volts [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set vsrc [open $::env(IR_OUT)/$net_name.vsrc w]
    set points 0
    foreach source $sources {
        lassign $source source_net layer x y
        if {$source_net eq $net_name} {
            puts $vsrc [format "%.3f, %.3f, %.3f, %.4f" $x $y $::env(IR_SOURCE_UM) $volts]
            incr points
        }
    }
    close $vsrc
    if {$points == 0} {
        error "ir_grid: no feed point of $net_name in $::env(IR_SOURCES)"
    }
    puts "ir_grid: $net_name fed at $points points"
}

foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/$net_name.vsrc \
        -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
puts "ir_grid: done"
