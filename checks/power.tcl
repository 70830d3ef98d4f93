# =============================================================================
# power.tcl: routed power of one simulated run, by level
# =============================================================================

source checks/power_design.tcl
report_activity_annotation
report_power

# =============================================================================
# Standard cells and macros of each level
# =============================================================================

# get_cells * gives every leaf cell by its full name, so a slice's cells are
# those whose names begin with the slice instance.
set corner [sta::cmd_corner]
set levels [concat dlx_top $slices]
foreach level $levels {
    set cell_mw($level)  0.0
    set macro_mw($level) 0.0
    set cells($level)    0
}
foreach instance [get_cells *] {
    set name  [get_full_name $instance]
    set level [lindex [split $name /] 0]
    if {[lsearch -exact $slices $level] < 0} {
        set level dlx_top
    }
    set total_mw [expr {1000.0 * [lindex [sta::instance_power $instance $corner] 3]}]
    if {[string match fakeregfile* [get_property $instance ref_name]]} {
        set macro_mw($level) [expr {$macro_mw($level) + $total_mw}]
    } else {
        set cell_mw($level) [expr {$cell_mw($level) + $total_mw}]
        incr cells($level)
    }
}

set report [open $::env(POWER_REPORT) w]
foreach level $levels {
    puts $report [format "level %-9s cells %7d std_cell_mw %10.4f macro_mw %10.4f" \
        $level $cells($level) $cell_mw($level) $macro_mw($level)]
}
close $report
