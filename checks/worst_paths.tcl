# =============================================================================
# worst_paths.tcl: full reports of listed paths of a routed level
# =============================================================================

# Reads BUILD_DIR/final.odb with the flow's extracted parasitics at one corner
# (CORNER) and mode (SDC), and reports each path of PAIRS (lines of
# "max|min startpoint endpoint", pins or ports) with its clock paths in
# full to OUT. A pair with no path fails.

source checks/routed_timing.tcl

proc endpoint {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        return $pins
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
        return $ports
    }
    error "no pin or port $name"
}

set pairs [open $::env(PAIRS)]
close [open $::env(OUT) w]
while {[gets $pairs line] >= 0} {
    lassign $line kind from to
    with_output_to_variable text { report_checks -path_delay $kind -from [endpoint $from] -to [endpoint $to] \
        -format full_clock_expanded -digits 1 }
    if {![string match *slack* $text]} {
        error "no $kind path from $from to $to"
    }
    set out [open $::env(OUT) a]
    puts $out $text
    close $out
}
close $pairs
