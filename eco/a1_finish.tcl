# =============================================================================
# a1_finish.tcl: checks, routing and results of an A1 change
# =============================================================================

# =============================================================================
# Edits
# =============================================================================

check_cells "after the edits"

# Gates of each change
set changed_pins {}
foreach change $changes {
    set gates [dict get $change_gates $change]
    puts [format "change %s uses %d gates (limit %d)" $change [llength $gates] $gate_limit]
    foreach inst $gates {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "[$inst getName]/$pin of change $change is open"
            }
            lappend pins "$pin=[$net getName]"
            if {[$iterm isOutputSignal]} {
                lappend changed_pins [$inst getName]/$pin
            }
        }
        lassign [$inst getLocation] x y
        puts [format "  %-24s %-22s (%7.2f, %6.2f)  %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins " "]]
    }
    if {[llength $gates] > $gate_limit} {
        error "change $change uses [llength $gates] gates, over the limit of $gate_limit"
    }
}

# =============================================================================
# Route
# =============================================================================

# Only the touched nets lose their wires. The router keeps every other wire,
# though it may shift a neighbour to make way.
puts "nets routed again: [join [lsort [dict keys $touched_nets]] { }]"
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

check_cells "after routing"
dict for {name net} $touched_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net $name is left unrouted"
    }
}

# =============================================================================
# Results
# =============================================================================

# The database is written ahead of extraction, which drops the router's
# patches. The rows keep the fill of A0, since no cell moved.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc     $build_dir/final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
report_stage final

# Worst paths through the gates of the changes, setup at SS and hold at FF
set paths $build_dir/eco_paths.rpt
close [open $paths w]
foreach pin $changed_pins {
    foreach {check delay corner} {setup max SS hold min FF} {
        set start [file size $paths]
        report_checks -path_delay $delay -corner $corner -through [get_pins $pin] -format full_clock_expanded >> $paths
        set report [open $paths]
        seek $report $start
        set slack "no path"
        if {[regexp -line {^ *(-?[0-9.]+) +slack \(} [read $report] -> slack]} {
            append slack " ps"
        }
        close $report
        puts [format "through %-28s %s at %s, slack %s" $pin $check $corner $slack]
    }
}
