# =============================================================================
# cts.tcl: clock tree, port budgets and repair
# =============================================================================

source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/scan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder would give the register-file macros a tree of their own,
# clocked well before the registers that launch into them. Their clock pins
# are taken off before the tree, and each macro, or the clock gate that
# feeds it alone, is then hung on the register tree beside the nearest
# register that shared its clock net.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm $net]
    }
}

set anchors [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net
    set anchor $iterm
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set anchor [[$driver getInst] findITerm CLK]
        }
    }
    if {[dict exists $anchors $anchor]} continue
    set siblings {}
    foreach load [[$anchor getNet] getITerms] {
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
            lappend siblings $inst
        }
    }
    dict set anchors $anchor $siblings
}

foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
}
foreach anchor [dict keys $anchors] {
    if {[$anchor isConnected]} {
        $anchor disconnect
    }
}

# =============================================================================
# Clock tree
# =============================================================================

# The RTL's clock gates are all ICGx1 in RVT, which took 53 ps at the slice
# root from a slow edge. Root gates become the strongest SLVT gate and the
# others an SLVT x2, which the insertion limits need and the equivalence
# check takes as the same function.
#
# Stronger unit gates at the top were tried (run R23). As x4 they took the
# mean insertion at the tree stage from 320.4 to 310.0 ps at SS, but on the
# routed top the registers of the ungated leaves then stood 38.4 ps before
# the mean, beyond the 33.9 ps that the port registers may stand from it.
# As x5 and x8DC the tree came out later (294.9 ps with more hold buffers,
# 352.4 ps).
set root_gate  [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set other_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *root_gate* [$inst getName]]} {
        $inst swapMaster $root_gate
    } else {
        $inst swapMaster $other_gate
    }
}

# The platform prices clock wires at its signal value, near three times what
# the tree will see on M5.
set_wire_rc -clock -layer M5

# Strong buffers only, leaves of up to 64 registers and long hops between
# levels, because every level costs the slice part of its insertion limit.
# On the slice this took the tree from six levels to four.
set clock_buffers [lmap size {12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 64 -distance_between_buffers 120 \
    -apply_ndr half {*}$::env(CTS_ARGS)

# A macro clock gate drives two macro pins of 25 fF each, which its x1 cell
# takes over 300 ps to switch, so it gets a strong buffer at the macro's
# clock pins. Gate and buffer then take the time of two tree levels, and the
# gate goes onto the branch two levels above the leaf of the nearest
# register of its old net. A macro with no gate of its own goes onto that
# register's leaf net.
#
# At the top, the reorder macros hold their write data for 50 ps after the
# clock, at every corner, and in run R22 their write clock came about 12 ps
# after the registers that launch into them (32 ps with the timing derates).
# Of the top's hold buffers, 766 stood in front of their write pins, while
# the write paths kept at least 181 ps of setup slack at SS. The top's
# macro gates therefore go one level further up, so that the macros are
# clocked about one tree level before those registers.
set macro_levels [dict get {dlx_slice 2 dlx_top 3} $::env(LEVEL)]
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

dict for {anchor siblings} $anchors {
    set inst [$anchor getInst]
    set box  [$inst getBBox]
    set nearest ""
    set nearest_distance 1e12
    foreach sibling $siblings {
        set sibling_box [$sibling getBBox]
        set distance [expr {abs([$sibling_box xCenter] - [$box xCenter]) + abs([$sibling_box yCenter] - [$box yCenter])}]
        if {$distance < $nearest_distance} {
            set nearest $sibling
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no register shares the clock of [$inst getName]"
    }

    set target [[$nearest findITerm CLK] getNet]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        for {set up 0} {$up < $macro_levels} {incr up} {
            set driver [tree_driver $target]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set target [[$driver findITerm A] getNet]
        }
    }
    $anchor connect $target
    puts [format "%s on clock net %s, by %s %.1f um away" [$inst getName] [$target getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}

set macro_buffer BUFx12f_ASAP7_75t_SL
set buffered {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    if {![$iterm isConnected]} {
        $iterm connect $net
    }
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [$net getName] in $buffered} continue
    set pin [$iterm getBBox]
    set name macro_clock_[llength $buffered]
    insert_buffer -buffer_cell $macro_buffer -net [$net getName] -buffer_name $name -net_name $name \
        -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]]
    lappend buffered [$net getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Port budgets after the tree
# =============================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again. Scan
# enable is then left free, so that hold is also repaired on the shift paths.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Repair
# =============================================================================

# Every input that switches gets a buffer of its own, as sign-off asks.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# At the top, hold repair left 11 buffers behind the reg_* inputs that drive
# nothing, since setup repair took their loads away (run R23). They are
# removed here, with their nets.
if {$::env(LEVEL) eq "dlx_top"} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr unloaded
    }
    puts "removed $unloaded buffers without loads"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -placement
source flow/report.tcl
report_stage cts

write_db      $build_dir/cts.odb
write_def     $build_dir/cts.def
write_verilog $build_dir/cts.v
