# =============================================================================
# a1_start.tcl: routed A0 level opened for a metal-only change
# =============================================================================

source flow/libraries.tcl
source flow/geometry.tcl
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

read_db $::env(START_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Cells as A0 left them
# =============================================================================

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}

# Metal-only: every cell of A0 stays, with its master, place and orientation,
# and none is added.
proc check_cells {when} {
    global block start_cells
    set faults {}
    set seen 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend faults "added $name ([[$inst getMaster] getName])"
            continue
        }
        incr seen
        lassign [dict get $start_cells $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "resized $name: $master to [[$inst getMaster] getName]"
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend faults "moved $name: $location $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    if {$seen != [dict size $start_cells]} {
        lappend faults "removed [expr {[dict size $start_cells] - $seen}] cells"
    }
    foreach fault [lrange $faults 0 19] {
        puts "cell check $when: $fault"
    }
    if {[llength $faults]} {
        error "cell check $when: [llength $faults] cells added, removed, moved or resized"
    }
    puts "cell check $when: [dict size $start_cells] cells as in A0"
}

# =============================================================================
# Queries
# =============================================================================

# Registers keep their RTL names through synthesis, with the cell's suffix
# ($_DFF_P_ and the like) and escaped brackets. They anchor every change,
# because gate and net names differ from one A0 build to the next.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} $name {} name
    dict set registers $name $inst
}

proc eco_register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register or cell named $name"
    }
    dict get $registers $name
}

proc eco_registers {patterns} {
    global registers
    set found {}
    foreach pattern $patterns {
        set matches [dict values [dict filter $registers key $pattern]]
        if {![llength $matches]} {
            error "no register matches $pattern"
        }
        lappend found {*}$matches
    }
    return $found
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_net {inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Input pins that a net drives, as {instance pin} pairs
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# =============================================================================
# Nets by function
# =============================================================================

# Generated net names differ from one A0 build to the next, so a combinational
# net is found by what it computes. Each field names registers, lowest bit
# first, and the net must compute the target expression of the fields from
# those registers alone. The net's function is its truth table, an integer
# with one bit per assignment of the registers. Of several nets that match,
# such as the copies behind buffers, the one nearest the anchor cell is taken.
# A copy behind a hold buffer comes last, because its delay was added for
# the paths that it already feeds.
namespace eval truth {
    variable tables
    variable patterns
    variable full
    variable functions [dict create]
}

proc truth::function {master pin} {
    variable functions
    set key $master/$pin
    if {![dict exists $functions $key]} {
        set function ""
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$lib_pin ne ""} {
            set function [get_property $lib_pin function]
        }
        dict set functions $key $function
    }
    dict get $functions $key
}

# Table of a net, or "" where it depends on anything but the field registers
proc truth::table {net} {
    variable tables
    variable patterns
    variable full
    set name [$net getName]
    if {[dict exists $tables $name]} {
        return [dict get $tables $name]
    }
    dict set tables $name ""
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set inst     [$driver getInst]
    set function [function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set result ""
    if {[dict exists $patterns [$inst getName]]} {
        set pattern [dict get $patterns [$inst getName]]
        switch -- $function {
            IQ  { set result $pattern }
            IQN { set result [expr {~$pattern & $full}] }
        }
    } elseif {$function ne "" && ![string match *IQ* $function]} {
        set formula [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)}]
        set formula [regsub -all {\m1\M} $formula {$full}]
        set formula [string map {* & + | ! ~} $formula]
        set known 1
        foreach pin [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
            set input [[$inst findITerm $pin] getNet]
            set in($pin) [expr {$input eq "NULL" ? "" : [table $input]}]
            if {$in($pin) eq ""} {
                set known 0
                break
            }
        }
        if {$known} {
            set result [expr "($formula) & \$full"]
        }
    }
    dict set tables $name $result
    return $result
}

proc eco_find_net {fields target anchor} {
    global dbu
    set names {}
    foreach {field members} $fields {
        lappend names {*}$members
    }
    set count [llength $names]
    set size  [expr {1 << $count}]
    set truth::full     [expr {(1 << $size) - 1}]
    set truth::tables   [dict create]
    set truth::patterns [dict create]
    set starts {}
    set k 0
    foreach name $names {
        set half [expr {1 << $k}]
        set unit [expr {((1 << $half) - 1) << $half}]
        set register [eco_register $name]
        dict set truth::patterns [$register getName] [expr {$unit * $truth::full / ((1 << (2 * $half)) - 1)}]
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend starts [$iterm getNet]
            }
        }
        incr k
    }

    # Target table, one assignment of the fields at a time, gathered in words
    # of 64 bits
    set wanted 0
    set word 0
    for {set i 0} {$i < $size} {incr i} {
        set k 0
        foreach {field members} $fields {
            set $field [expr {($i >> $k) & ((1 << [llength $members]) - 1)}]
            incr k [llength $members]
        }
        if $target {
            set word [expr {$word | (1 << ($i % 64))}]
        }
        if {$i % 64 == 63 || $i == $size - 1} {
            set wanted [expr {$wanted | ($word << ($i - $i % 64))}]
            set word 0
        }
    }

    # Nets within eight cells of the registers
    set candidates [dict create]
    set front $starts
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $candidates [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
            dict set candidates [$net getName] $net
            foreach load [eco_loads $net] {
                foreach iterm [[lindex $load 0] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set front $next
    }

    lassign [centre_of [list $anchor]] x y
    set matches {}
    dict for {name net} $candidates {
        if {[truth::table $net] != $wanted} continue
        set nearest 1e12
        set delayed 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xCenter] / double($dbu) - $x) + abs([$box yCenter] / double($dbu) - $y)}]
            set nearest [expr {min($nearest, $distance)}]
            if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
                set delayed 1
            }
        }
        lappend matches [list $delayed $nearest $name $net]
    }
    if {![llength $matches]} {
        error "no net computes $target from [join $names { }]"
    }
    set matches [lsort -integer -index 0 [lsort -real -index 1 $matches]]
    puts "  nets computing $target, by distance from [$anchor getName]:"
    foreach match $matches {
        lassign $match delayed nearest name
        puts [format "    %-20s %6.1f um%s" $name $nearest [expr {$delayed ? ", behind a hold buffer" : ""}]]
    }
    return [lindex $matches 0 3]
}

# Bits of a register vector, lowest first
proc eco_bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# =============================================================================
# Changes
# =============================================================================

set changes      {}
set change_gates [dict create]
set touched_nets [dict create]
set gate_limit   30

# Spare flops put on a scan chain, each as {previous spare next}
set scan_links   {}

proc eco_change {name} {
    global changes change_gates
    lappend changes $name
    dict set change_gates $name {}
    puts "change $name"
}

# The free spare of a kind (nand2, nor2, inv, xor2, ao22, flop) in the group
# nearest the centre of the anchor cells, the lowest of its kind there. A
# spare is free while its output is open.
proc eco_spare {kind anchors} {
    global block change_gates changes dbu
    set taken {}
    dict for {change gates} $change_gates {
        lappend taken {*}$gates
    }
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    lassign [centre_of $anchors] x y
    set choices {}
    dict for {group members} $groups {
        lassign [centre_of $members] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        foreach inst $members {
            if {![string match spare_${group}_${kind}_* [$inst getName]] || $inst in $taken} continue
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set free 0
                }
            }
            if {$free} {
                lappend choices [list $distance [$inst getName] $inst]
            }
        }
    }
    if {![llength $choices]} {
        error "no free $kind spare left"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $choices]] 0] distance name best
    dict lappend change_gates [lindex $changes end] $best
    puts [format "  spare %-20s %-22s group %.1f um from its anchors" $name [[$best getMaster] getName] $distance]
    return $best
}

proc eco_new_net {name} {
    global block
    set net [odb::dbNet_create $block a1_$name]
    if {$net eq "NULL"} {
        error "net a1_$name exists already"
    }
    return $net
}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

# Spares are dont_touch, so that no repair sizes or removes them. The mark
# is lifted for the edit alone.
proc with_touch {inst script} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $held
}

# Join a pin to a net, cutting it from the net it was on
proc eco_join {inst pin net} {
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
    }
    with_touch $inst {
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
    puts "  join [$inst getName]/$pin to [$net getName]"
}

# Wire a spare: its inputs to the nets given as pin and net pairs, the rest
# left tied, and its output to a new net, which is returned
proc eco_gate {inst inputs output} {
    foreach {pin net} $inputs {
        eco_join $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [eco_new_net $output]
            eco_join $inst [[$iterm getMTerm] getName] $net
            return $net
        }
    }
    error "[$inst getName] has no output"
}

# =============================================================================
# Incremental routing
# =============================================================================

# The layers of the route stage. The router follows every edit from here on
# and routes again only what the edits touched.
set top_layer [dict get {dlx_slice M6 dlx_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental -allow_congestion
