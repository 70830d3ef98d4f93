# =============================================================================
# report.tcl: timing, clock and area figures of a stage
# =============================================================================

# Setup is read at SS and hold at FF, where each binds.
proc report_stage {stage} {
    global build_dir
    set figures $build_dir/$stage.rpt
    report_worst_slack -max                                                 >  $figures
    report_tns -max                                                         >> $figures
    report_worst_slack -min                                                 >> $figures
    report_tns -min                                                         >> $figures
    report_checks -path_delay max -corner SS -format end -group_path_count 5 >> $figures
    report_checks -path_delay min -corner FF -format end -group_path_count 5 >> $figures
    report_clock_skew -setup -corner SS                                     >> $figures
    report_clock_skew -hold -corner FF                                      >> $figures
    report_clock_latency -corner SS                                         >> $figures
    report_clock_latency -corner FF                                         >> $figures
    report_design_area                                                      >> $figures

    # Insertion delay at the registers alone, clock by clock, since the
    # latency reports above count the macros' clock pins too
    set arrivals [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![regexp {^(SDFH|DFFHQN)} [get_property [get_property $pin instance] ref_name]]} continue
        set clock [lindex [get_property $pin clocks] 0]
        if {$clock eq ""} continue
        dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
    set report [open $figures a]
    dict for {clock times} $arrivals {
        puts $report [format "%s register insertion at SS: min %.1f max %.1f mean %.1f over %d registers" $clock \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
    close $report

    report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > $build_dir/$stage.setup.rpt
    report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build_dir/$stage.hold.rpt
}
