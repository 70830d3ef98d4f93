# =============================================================================
# ir_cells.tcl: power of each top instance on the workload, for the drop check
# =============================================================================

# The same libraries, routed netlists, parasitics and activity as the idle
# power check's full-rate run. Each of the top's own instances gets its
# power in watts, with its name as the layout writes it less escapes; each
# slice gets the sum of its cells and macros, which the drop check reports
# beside the slice figure that it is given.
source flow/libraries.tcl
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier dlx_top
read_sdc $::env(POWER_SDC)

read_spef $::env(POWER_TOP_SPEF)
set slices $::env(POWER_SLICES)
foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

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
