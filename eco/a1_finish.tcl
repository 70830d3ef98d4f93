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
# Scan chains
# =============================================================================

# Each of the level's own chains is traced back from its scan_out pin,
# through buffers and the inverter pairs of repair. It must hold as many
# flops as in A0, plus the spare flops linked into it.
set start_report [open $::env(START_DIR)/scan.chains.rpt]
set start_rows [lrange [split [string trimright [read $start_report] \n] \n] 1 end]
close $start_report

set linked [lmap link $scan_links { lindex $link 1 }]
set found 0
set report [open $build_dir/scan.chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
foreach row $start_rows {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+|-)\s} $row -> index clock count]} {
        error "cannot read the A0 chain report line: $row"
    }
    if {$count eq "-"} {
        puts $report $row
        continue
    }

    set flops {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while {"scan_in\[$index\]" ni [lmap bterm [$net getBTerms] { $bterm getName }]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $flops] > [dict size $start_cells]} {
            error "chain $index breaks at net [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $driver
            set net [eco_net $driver SI]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [eco_net $driver A]
        } else {
            error "chain $index runs through [$driver getName] ($master)"
        }
    }

    set added 0
    foreach flop $flops {
        if {$flop in $linked} {
            incr added
        }
    }
    incr found $added
    if {[llength $flops] != $count + $added} {
        error "chain $index holds [llength $flops] flops, against $count in A0 and $added linked"
    }
    puts [format "scan chain %d: %d flops (A0 %d)" $index [llength $flops] $count]
    puts $report [format "%-6d %-10s %6d  %-40s %s" $index $clock [llength $flops] \
        [[lindex $flops end] getName] [[lindex $flops 0] getName]]
}
close $report
if {$found != [llength $linked]} {
    error "[expr {[llength $linked] - $found}] linked spare flops are on no chain"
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

# Scan hops into and out of each linked spare flop. Hold does not depend on
# the period, so it reads as in shift mode, and a miss could only be mended
# with an added cell.
foreach link $scan_links {
    lassign $link previous spare next
    foreach {from to} [list $previous $spare $spare $next] {
        set hop "[$from getName] to [$to getName]/SI"
        foreach {check delay corner} {setup max SS hold min FF} {
            set start [file size $paths]
            report_checks -path_delay $delay -corner $corner -from [get_pins [$from getName]/CLK] \
                -to [get_pins [$to getName]/SI] -format full_clock_expanded >> $paths
            set report [open $paths]
            seek $report $start
            set found [regexp -line {^ *(-?[0-9.]+) +slack \(} [read $report] -> slack]
            close $report
            if {!$found} {
                error "no timing path on the scan hop $hop"
            }
            puts [format "scan hop %s %s at %s, slack %s ps" $hop $check $corner $slack]
            if {$check eq "hold" && $slack < 0} {
                error "the scan hop $hop misses hold by [expr {-$slack}] ps"
            }
        }
    }
}
