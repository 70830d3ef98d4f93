# =============================================================================
# clock_tree.tcl: core_clk skew, port register spread and insertion
# =============================================================================

set started     [clock milliseconds]
set report_file $::env(REPORT)

source checks/flat_design.tcl
read_flat_constraints func

# Arrivals are the late rising arrivals with the constraints' derates, as the
# flow's stage reports give them.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# =============================================================================
# Limits
# =============================================================================

# Port registers are held within 5% of the period of the mean, as sign-off
# holds them. The four slices' leaves get what the port registers leave of
# the skew limit, and the slice's own tree takes a fixed share of that.
set period             [get_property [get_clocks core_clk] period]
set skew_limit         120.0
set port_limit         [expr {0.05 * $period}]
set slice_window_limit [expr {$skew_limit - 2 * $port_limit}]
set slice_limit        35.0
set pin_limit          [expr {$slice_window_limit - $slice_limit}]

# =============================================================================
# Sinks
# =============================================================================

# Registers on the rising core_clk, and both clock pins of every macro
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            lappend macro_pins [get_full_name $pin]
        }
    }
}

proc clock_pin_of {cell} {
    global sinks
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# =============================================================================
# Port registers of the top
# =============================================================================

# A port register is a register of the top at the far end of a timed path
# from a data input or to a data output, which is how sign-off counts them.
# Clocks, resets, scan enable and the register port (reg_clk) are left out.
set skipped {core_clk reg_clk core_rst_n reg_rst_n scan_en reg_*}
proc data_ports {ports} {
    global skipped
    lmap port $ports {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set port
    }
}

set inputs  [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]
set port_registers {}
set served {}
foreach {ports far near} [list $inputs endpoint startpoint $outputs startpoint endpoint] {
    if {![llength $ports]} {
        error "no data ports among the inputs or outputs"
    }
    set option [expr {$far eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set pin [get_property $path $far]
        if {[get_property $pin is_port]} continue
        set clock [clock_pin_of [get_cells -of_objects $pin]]
        if {$clock eq "" || [string match u_slice*/* $clock] || $clock in $macro_pins} continue
        dict set port_registers $clock 1
        dict set served [get_full_name [get_property $path $near]] 1
    }
}
set unserved [lmap port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {[dict exists $served $name]} continue
    set name
}]

# =============================================================================
# Groups
# =============================================================================

set groups [dict create port_registers {} trunk {} slice_from_pin {} slice_from_port {} top_other {} \
    all {} top_registers {}]
set slice_pin_arrival {}
foreach slice $slices {
    set at [arrival [get_pins $slice/core_clk]]
    dict set slice_pin_arrival $slice $at
    dict lappend groups trunk [list $at $slice/core_clk]
}

dict for {name pin} $sinks {
    set at [arrival $pin]
    dict lappend groups all [list $at $name]
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
        set below [expr {$at - [dict get $slice_pin_arrival $slice]}]
        dict lappend groups slice_from_port [list $at $name]
        dict lappend groups slice_from_pin [list $below $name]
        dict lappend groups $slice [list $below $name]
        continue
    }
    if {$name ni $macro_pins} {
        dict lappend groups top_registers [list $at $name]
    }
    if {[dict exists $port_registers $name]} {
        dict lappend groups port_registers [list $at $name]
    } else {
        dict lappend groups top_other [list $at $name]
    }
}

proc mean_of {members} {
    if {![llength $members]} {
        error "mean of an empty group"
    }
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
    }
    expr {$sum / [llength $members]}
}

# Port budgets count from the mean arrival at the top's own registers
set mean [mean_of [dict get $groups top_registers]]
dict set groups port_from_mean [lmap member [dict get $groups port_registers] {
    list [expr {[lindex $member 0] - $mean}] [lindex $member 1]
}]
set reference [lindex $::core_side [lsearch $::core_side -reference_pin]+1]
if {$reference eq ""} {
    error "the core_clk port budgets name no reference register"
}

# The timer puts the wire from the top's last trunk buffer to the slice's
# first cells on the loads, so it falls into the slice's share. It is
# reported on its own.
set boundary {}
foreach slice $slices {
    set first {}
    foreach pin [get_pins -of_objects [get_nets $slice/core_clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend first [arrival $pin]
        }
    }
    lappend boundary [expr {[tcl::mathfunc::min {*}$first] - [dict get $slice_pin_arrival $slice]}]
}

# =============================================================================
# Report
# =============================================================================

set report [open $report_file w]
puts $report "# core_clk skew, port register spread and insertion of dlx_top with every dlx_slice instance"
puts $report [format "%-22s %s" mode func]
puts $report [format "%-22s %s" corner $corner]
puts $report [format "%-22s %s" top_netlist $::env(TOP_NETLIST)]
puts $report [format "%-22s %s" slice_netlist $::env(SLICE_NETLIST)]
puts $report [format "%-22s %s" top_spef $::env(TOP_SPEF)]
puts $report [format "%-22s %s" slice_spef $::env(SLICE_SPEF)]
puts $report [format "%-22s %d" sinks [dict size $sinks]]
puts $report [format "%-22s %d" port_registers [dict size $port_registers]]
puts $report [format "%-22s %d %s" ports_without_register [llength $unserved] [lrange $unserved 0 7]]
puts $report [format "%-22s %.3f" mean_arrival_ps $mean]
puts $report [format "%-22s %s %.3f" budget_reference [get_full_name $reference] [arrival $reference]]
puts $report [format "%-22s %.3f to %.3f" boundary_wire_ps [tcl::mathfunc::min {*}$boundary] [tcl::mathfunc::max {*}$boundary]]

set failures {}
proc extremes {name} {
    global groups report failures
    set members [lsort -real -index 0 [dict get $groups $name]]
    if {![llength $members]} {
        puts $report [format "group %-16s %6d  %9s %9s  %s" $name 0 - - "FAIL no sinks"]
        lappend failures "$name empty"
        return {}
    }
    return [list [lindex $members 0] [lindex $members end] [llength $members]]
}

# Insertion is published at every corner and judged nowhere
proc insertion_line {name} {
    global groups report
    set ends [extremes $name]
    if {![llength $ends]} return
    lassign $ends first last count
    puts $report [format "group %-16s %6d  %9.3f %9.3f  INFO mean %.3f  earliest %s  latest %s" \
        $name $count [lindex $first 0] [lindex $last 0] [mean_of [dict get $groups $name]] \
        [lindex $first 1] [lindex $last 1]]
}

proc window_line {name low high} {
    global report failures
    set ends [extremes $name]
    if {![llength $ends]} return
    lassign $ends first last count
    set state [expr {[lindex $first 0] >= $low && [lindex $last 0] <= $high ? "PASS" : "FAIL"}]
    puts $report [format "group %-16s %6d  %9.3f %9.3f  %-4s limit %.1f to %.1f  earliest %s  latest %s" \
        $name $count [lindex $first 0] [lindex $last 0] $state $low $high [lindex $first 1] [lindex $last 1]]
    if {$state eq "FAIL"} {
        lappend failures [format "%s %.1f to %.1f ps" $name [lindex $first 0] [lindex $last 0]]
    }
}

proc spread_line {name spread limit detail} {
    global report failures
    set state [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    puts $report [format "skew %-17s %9.3f  %-4s limit %.1f  %s" $name $spread $state $limit $detail]
    if {$state eq "FAIL"} {
        lappend failures [format "%s %.1f ps" $name $spread]
    }
}

proc spread_of {name} {
    set ends [extremes $name]
    if {![llength $ends]} {
        return [list 1e9 "no sinks"]
    }
    lassign $ends first last
    list [expr {[lindex $last 0] - [lindex $first 0]}] \
        "earliest [lindex $first 1]  latest [lindex $last 1]"
}

puts $report ""
puts $report "\[insertion\]"
foreach name [concat port_registers trunk slice_from_pin slice_from_port top_other $slices] {
    insertion_line $name
}

puts $report ""
puts $report "\[skew\]"
window_line port_from_mean [expr {-$port_limit}] $port_limit

set widest {0 none}
foreach slice $slices {
    set spread [lindex [spread_of $slice] 0]
    if {$spread > [lindex $widest 0]} {
        set widest [list $spread $slice]
    }
}
spread_line slice_spread [lindex $widest 0] $slice_limit "widest [lindex $widest 1]"
foreach {name group limit} [list slice_window slice_from_port $slice_window_limit trunk_spread trunk $pin_limit \
                                core_clk all $skew_limit] {
    lassign [spread_of $group] spread detail
    spread_line $name $spread $limit $detail
}

# =============================================================================
# Insertion for chip integration
# =============================================================================

# Without the on-chip variation derates, which chip integration applies on
# its own side
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

puts $report ""
puts $report "\[integration\]"
foreach {label name} {top_registers top_registers port_registers port_registers slice_pins trunk \
                          slice_leaves slice_from_port all_sinks all} {
    set values [lmap member [dict get $groups $name] {
        set pin_name [lindex $member 1]
        arrival [expr {[dict exists $sinks $pin_name] ? [dict get $sinks $pin_name] : [get_pins $pin_name]}]
    }]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts $report [format "insertion %-14s %9.3f %9.3f %9.3f" $label [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

puts $report ""
puts $report [format "%-22s %.1f" runtime_s [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures]} {
    puts $report "verdict FAIL [join $failures {, }]"
} else {
    puts $report "verdict PASS"
}
close $report
