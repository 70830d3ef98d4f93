# =============================================================================
# slice_power.tcl: power of each slice by group, on one activity
# =============================================================================

source checks/power_design.tcl
report_parasitic_annotation
report_activity_annotation
report_power

# =============================================================================
# Groups of each level
# =============================================================================

# The groups are the timer's own. A macro comes first, then a cell whose every
# output lies on a clock network (tree buffers, inverters and clock gates),
# then registers and the rest.
set corner [sta::cmd_corner]
set groups {clock sequential combinational macro}
set levels [concat dlx_top $slices]
foreach level $levels {
    foreach group $groups {
        set power_mw($level,$group) 0.0
        set cells($level,$group) 0
    }
    foreach part {internal switching leakage} {
        set power_mw($level,$part) 0.0
    }
    set macros($level) {}
}

foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set level [lindex [split [get_full_name $instance] /] 0]
    if {[lsearch -exact $slices $level] < 0} {
        set level dlx_top
    }

    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        set group macro
        lappend macros($level) [get_property $instance ref_name]
    } else {
        set outputs 0
        set clocks 0
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] eq "output"} {
                incr outputs
                incr clocks [sta::is_clock $pin]
            }
        }
        if {$outputs > 0 && $clocks == $outputs} {
            set group clock
        } elseif {[get_property $instance is_sequential]} {
            set group sequential
        } else {
            set group combinational
        }
    }

    lassign [sta::instance_power $instance $corner] internal switching leakage total
    set power_mw($level,$group)     [expr {$power_mw($level,$group) + 1000.0 * $total}]
    set power_mw($level,internal)   [expr {$power_mw($level,internal) + 1000.0 * $internal}]
    set power_mw($level,switching)  [expr {$power_mw($level,switching) + 1000.0 * $switching}]
    set power_mw($level,leakage)    [expr {$power_mw($level,leakage) + 1000.0 * $leakage}]
    incr cells($level,$group)
}

# =============================================================================
# Report
# =============================================================================

# The design's groups as the timer sums them, for the check that the levels
# add up to them: totals, then sequential, combinational, clock, macro and
# pad, four figures each.
set design [sta::design_power $corner]
set report [open $::env(POWER_REPORT) w]
puts $report [format "design clock_mw %.4f sequential_mw %.4f combinational_mw %.4f macro_mw %.4f" \
    [expr {1000.0 * [lindex $design 15]}] [expr {1000.0 * [lindex $design 7]}] \
    [expr {1000.0 * [lindex $design 11]}] [expr {1000.0 * [lindex $design 19]}]]
foreach level $levels {
    set line [format "level %s" $level]
    foreach group $groups {
        append line [format " %s_cells %d %s_mw %.4f" $group $cells($level,$group) $group $power_mw($level,$group)]
    }
    foreach part {internal switching leakage} {
        append line [format " %s_mw %.4f" $part $power_mw($level,$part)]
    }
    puts $report $line
    foreach cell [lsort -unique $macros($level)] {
        puts $report [format "macros %s %s %d" $level $cell [llength [lsearch -all -exact $macros($level) $cell]]]
    }
}
close $report
