# =============================================================================
# hold_probe.tcl: hold paths of the routed top at one corner and mode, with
# and without the hold buffers that repair added
# =============================================================================

# Inputs (environment):
#   BUILD_DIR   the level's build folder (final.odb, final.spef)
#   SDC         the mode's constraints
#   CLASSES     the table written by hold_buffers.tcl from the same database
#   OUT_DIR     where the reports go
#   SAMPLES     paths reported in full for each class
# Writes:
#   paths_<class>.rpt  full paths through sample buffers of each class
#   links.txt          one line a hold buffer chain: class, launch clock pin
#                      and its early arrival, capture pin, its clock pin and
#                      late arrival, and the endpoint's hold slack with the
#                      layout as built and with every hold buffer removed

source checks/routed_timing.tcl
set out_dir $::env(OUT_DIR)
set samples $::env(SAMPLES)
file mkdir $out_dir

# Chains by class
set by_class [dict create]
set rows {}
set table [open $::env(CLASSES)]
gets $table
while {[gets $table line] >= 0} {
    lassign $line name master area class source sink
    dict lappend by_class $class $name
    lappend rows [list $name $class $source $sink]
}
close $table

dict for {class names} $by_class {
    set report $out_dir/paths_$class.rpt
    close [open $report w]
    foreach name [lrange $names 0 [expr {$samples - 1}]] {
        report_checks -path_delay min -through [get_pins $name/A] -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $report
    }
}

# Clock pin of a register or macro at the far end of a chain
proc clock_pin {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk}} {
            return $inst_name/$pin
        }
    }
    return ""
}

proc figure {pin property} {
    if {$pin eq ""} {
        return NA
    }
    set value [get_property [get_pins $pin] $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return NA
    }
    return [format %.1f $value]
}

set endpoints {}
foreach row $rows {
    lassign $row name class source sink
    set source_inst [lindex [split $source (] 0]
    set sink_pin [expr {[string match */* $sink] ? $sink : ""}]
    set sink_inst [expr {$sink_pin ne "" ? [file dirname $sink_pin] : ""}]
    lappend endpoints [list $name $class [clock_pin $source_inst] [clock_pin $sink_inst] $sink_pin]
}

proc endpoint_figures {endpoints} {
    set figures [dict create]
    foreach endpoint $endpoints {
        lassign $endpoint name class launch capture sink_pin
        dict set figures $name [list [figure $launch arrival_min_rise] [figure $capture arrival_max_rise] \
            [figure $sink_pin slack_min]]
    }
    return $figures
}

set built [endpoint_figures $endpoints]

# Every hold buffer out, on the same extracted wires for what stays and
# estimated wires for the nets that the removal joins
set names [lmap row $rows { lindex $row 0 }]
if {[llength $names] == 0} {
    error "no hold buffers listed"
}
remove_buffers {*}$names
estimate_parasitics -placement
set bare [endpoint_figures $endpoints]

set links [open $out_dir/links.txt w]
puts $links "name class launch_clock launch_early capture_pin capture_clock capture_late slack_built slack_bare"
foreach endpoint $endpoints {
    lassign $endpoint name class launch capture sink_pin
    lassign [dict get $built $name] launch_early capture_late slack_built
    lassign [dict get $bare $name] - - slack_bare
    puts $links [format "%s %s %s %s %s %s %s %s %s" $name $class \
        [expr {$launch eq "" ? "-" : $launch}] $launch_early \
        [expr {$sink_pin eq "" ? "-" : $sink_pin}] [expr {$capture eq "" ? "-" : $capture}] \
        $capture_late $slack_built $slack_bare]
}
close $links
puts "hold probe: [llength $endpoints] chains written to $out_dir/links.txt"
