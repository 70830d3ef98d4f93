# =============================================================================
# scan.tcl: scan chains by location and scan_en tree
# =============================================================================

source flow/libraries.tcl
source flow/geometry.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc sorted_by {axis insts} {
    set keyed [lmap inst $insts {
        set box [$inst getBBox]
        list [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}] [$inst getName] $inst
    }]
    lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Clock domains
# =============================================================================

# Each register's domain is the clock port at the root of its clock net,
# traced back through the clock gates and any buffers before the tree.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input {CLK A} {
            set pin [$driver findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                return [clock_port [$pin getNet]]
            }
        }
    }
    return ""
}

# Synchronizer stages stayed plain flops at the swap, so every SDFH outside
# the spare groups goes on a chain.
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend domains $domain $inst
}

# =============================================================================
# Chains per domain
# =============================================================================

# Eight chains per level. Smaller domains get chains of their own first,
# one at least, and the largest takes the rest, so that no chain crosses
# between clocks and chains of one domain differ by one flop at most. The
# largest domain takes the lowest chain numbers, so the top's reg_clk chain
# is chain 7, which the constraints time on reg_clk.
set chain_count 8
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
set left $chain_count
set chains_of [dict create]
foreach domain [lrange $order 0 end-1] {
    set share [expr {max(1, int(round($chain_count * double([llength [dict get $domains $domain]]) / $total)))}]
    dict set chains_of $domain $share
    incr left -$share
}
dict set chains_of [lindex $order end] $left

# The scan pins lie on the south edge. Each domain is cut into strips of
# equal count from west to east, and each strip is matched to the next of
# the domain's scan_in pins from west to east. A chain runs north through
# the west half of its strip and back south through the east half, so that
# both of its ends lie near the south edge.
#
# At the top, the tree gives each clock gate a subtree of its own, and the
# arrivals of two gates' subtrees differed by up to 40 ps at FF in run R22.
# Of the 2,990 scan inputs that hold repair buffered there, 2,938 took their
# data from a flop behind another gate (run R23). The top's flops are
# therefore ordered gate by gate before the domain is cut: the gates' groups
# from west to east by their mean x, and within a group a serpentine through
# columns of 10 um. A chain then changes gate only where one group ends.
proc pin_x {port} {
    global block
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    $box xCenter
}

# The clock gate that drives a flop's clock net before the tree is built, or
# "root" for a flop on the ungated clock
proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return root
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock of [$flop getName] passes [$driver getName], neither gate nor buffer"
        }
        set net [$input getNet]
    }
    error "clock of [$flop getName] passes more than 20 cells"
}

proc gate_order {flops} {
    global dbu
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_gate $flop] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [[$flop getBBox] xCenter]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $gate]
    }
    set ordered {}
    set column_width [expr {10 * $dbu}]
    foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
        set columns [dict create]
        foreach flop [dict get $groups [lindex $entry 1]] {
            dict lappend columns [expr {[[$flop getBBox] xCenter] / $column_width}] $flop
        }
        set up 1
        foreach column [lsort -integer [dict keys $columns]] {
            set run [sorted_by y [dict get $columns $column]]
            lappend ordered {*}[expr {$up ? $run : [lreverse $run]}]
            set up [expr {!$up}]
        }
    }
    return $ordered
}

set by_gate [expr {$::env(LEVEL) eq "dlx_top"}]
set chains {}
set first_port 0
foreach domain [lreverse $order] {
    set count [dict get $chains_of $domain]
    set ports {}
    for {set c $first_port} {$c < $first_port + $count} {incr c} {
        lappend ports [list [pin_x "scan_in\[$c\]"] $c]
    }
    set ports [lmap port [lsort -integer -index 0 $ports] { lindex $port 1 }]
    incr first_port $count

    if {$by_gate} {
        set flops [gate_order [dict get $domains $domain]]
    } else {
        set flops [sorted_by x [dict get $domains $domain]]
    }
    set c 0
    foreach index $ports {
        set strip [lrange $flops [expr {$c * [llength $flops] / $count}] [expr {($c + 1) * [llength $flops] / $count - 1}]]
        if {$by_gate} {
            lappend chains [list $index $domain $strip]
        } else {
            set half [expr {[llength $strip] / 2}]
            set north [sorted_by y [lrange $strip 0 [expr {$half - 1}]]]
            set south [lreverse [sorted_by y [lrange $strip $half end]]]
            lappend chains [list $index $domain [concat $north $south]]
        }
        incr c
    }
}
set chains [lsort -integer -index 0 $chains]

# Each chain's own pins move along the south edge to below its two ends,
# because the scan ports carry the core budgets in the functional mode.
proc move_pin {port inst} {
    global block dbu
    set box   [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {[[$inst getBBox] xCenter] / double($dbu)}]
    set y     [expr {[$box yCenter] / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -force_to_die_boundary
}
foreach chain $chains {
    lassign $chain index domain flops
    move_pin "scan_in\[$index\]"  [lindex $flops 0]
    move_pin "scan_out\[$index\]" [lindex $flops end]
}

# =============================================================================
# Stitching
# =============================================================================

# SDFH has only QN, so every stage inverts the shifted data. Each chain
# starts at a buffer on its scan_in pin and ends at the existing buffer on
# its scan_out pin, which had been driven by a tie cell.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc port_driver {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "no driver on $port"
}

# A tie cell left without loads is removed.
proc move_driver_input {buffer net} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

set report [open $build_dir/scan.chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]

foreach chain $chains {
    lassign $chain index domain flops

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block scan_in_$index]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
    set head_net [odb::dbNet_create $block scan_in_${index}_head]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $head_net
    set pin [lindex [[lindex [$in_port getBPins] 0] getBoxes] 0]
    place_at $in_buffer [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]

    set previous $head_net
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $flop]
    }

    set out_buffer [[port_driver "scan_out\[$index\]"] getInst]
    move_driver_input $out_buffer $previous
    set pin [lindex [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBoxes] 0]
    place_at $out_buffer [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]

    puts $report [format "%-6d %-10s %6d  %-40s %s" $index $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# At the top, each slice's chains leave through scan_out bits 8s+8 to 8s+15.
# The slices are listed first, because moving a driver can remove a tie cell.
set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "dlx_slice" ? $inst : [continue]}
}]
foreach slice $slices {
    set s [string index [$slice getName] end]
    for {set k 0} {$k < 8} {incr k} {
        set pin [$slice findITerm "scan_out\[$k\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$slice getName]_scan_out_$k]
            $pin connect $net
        }
        move_driver_input [[port_driver "scan_out\[[expr {8 * $s + 8 + $k}]\]"] getInst] $net
        puts $report [format "%-6d %-10s %6s  %-40s %s" [expr {8 * $s + 8 + $k}] core_clk - \
            "[$slice getName] scan_in\[$k\]" "[$slice getName] scan_out\[$k\]"]
    }
}
close $report

# =============================================================================
# scan_en tree
# =============================================================================

# The buffers and inverter pairs that repair put on scan_en are taken out,
# and the loads get a tree of their own: groups of at most 24 pins, each with
# a buffer at its centre, then groups of at most 12 buffers per level up to
# one buffer at the port.
set scan_enable [$block findNet scan_en]
set loads {}
set old_buffers {}
set pending [list [list $scan_enable 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master kind]} {
            lappend old_buffers $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
}
foreach buffer $old_buffers {
    set out_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$out_net ne $scan_enable} {
        odb::dbNet_destroy $out_net
    }
}

# Position along a serpentine through bands of the core, west to east in even
# bands and back in odd ones, so that a buffer's group stays close together.
set band_height 9.72
proc serpentine_key {inst} {
    global dbu band_height
    set box  [$inst getBBox]
    set x    [expr {[$box xCenter] / double($dbu)}]
    set band [expr {int([$box yCenter] / double($dbu) / $band_height)}]
    expr {$band * 1.0e5 + ($band % 2 ? 1.0e4 - $x : $x)}
}

set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set tree_level 0
set group_size 24
set sinks [lmap iterm $loads { list [$iterm getInst] $iterm }]
while {[llength $sinks] > 1} {
    set ranked [lmap sink $sinks { list [serpentine_key [lindex $sink 0]] $sink }]
    set ranked [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
    set groups [expr {int(ceil([llength $ranked] / double($group_size)))}]
    set next {}
    for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $ranked [expr {$g * [llength $ranked] / $groups}] [expr {($g + 1) * [llength $ranked] / $groups - 1}]]
        set master [expr {$tree_level == 0 ? $leaf_master : $branch_master}]
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${tree_level}_$g]
        set net [odb::dbNet_create $block scan_en_${tree_level}_$g]
        [$buffer findITerm Y] connect $net
        foreach sink $members {
            [lindex $sink 1] connect $net
        }
        place_at $buffer {*}[centre_of [lmap sink $members { lindex $sink 0 }]]
        lappend next [list $buffer [$buffer findITerm A]]
    }
    set sinks $next
    set group_size 12
    incr tree_level
}
[lindex $sinks 0 1] connect $scan_enable
puts "scan_en tree: [llength $loads] loads, $tree_level levels"

# =============================================================================
# Legalization and repair
# =============================================================================

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -placement
report_worst_slack -max > $build_dir/scan.slack.rpt
report_tns             >> $build_dir/scan.slack.rpt
report_design_area     >> $build_dir/scan.slack.rpt

write_db      $build_dir/scan.odb
write_def     $build_dir/scan.def
write_verilog $build_dir/scan.v
