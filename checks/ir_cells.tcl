# =============================================================================
# ir_cells.tcl: power of each top instance on the workload, for the drop check
# =============================================================================

# Each of the top's own instances gets its power in watts over the activity
# window given, with its name as the layout writes it less escapes; each
# slice gets the sum of its cells and macros, which the drop check reports
# beside the slice figure that it is given.
source checks/power_design.tcl

set corner [sta::cmd_corner]
foreach slice $slices {
    set slice_w($slice) 0.0
}
set out [open $::env(IR_CELLS).new w]
set count 0
foreach instance [get_cells *] {
    set name  [string map {\\ {}} [get_full_name $instance]]
    set watts [lindex [sta::instance_power $instance $corner] 3]
    set level [lindex [split $name /] 0]
    if {[info exists slice_w($level)]} {
        set slice_w($level) [expr {$slice_w($level) + $watts}]
    } else {
        puts $out [format "cell %s %.6e" $name $watts]
        incr count
    }
}
foreach slice $slices {
    puts $out [format "slice %s %.6e" $slice $slice_w($slice)]
}
close $out
file rename -force $::env(IR_CELLS).new $::env(IR_CELLS)
puts "ir_cells: $count top instances and [llength $slices] slices written to $::env(IR_CELLS)"
