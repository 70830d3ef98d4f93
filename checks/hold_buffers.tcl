# =============================================================================
# hold_buffers.tcl: the hold buffers of one layout, classed by what they guard
# =============================================================================

# Reads one database (DB) and writes one line a hold buffer to OUT:
#   name master area_um2 class source sink
# A hold buffer is a cell that hold repair named hold<N>. Each buffer is
# followed forward through further buffers to the pins that its chain ends
# on, and back through buffers to the pin that drives the chain. The class
# names what the chain protects:
#   macro_input    a reorder macro's input pin
#   slice_input    an input pin of a slice
#   output_port    an output port of the top
#   assembly_flop  a register whose data comes from a slice output
#   port_register  a register whose data comes from an input port
#   scan_path      a register's scan input
#   other          any other register or cell
#   unloaded       nothing: the chain ends on a net without loads
# The script fails on a buffer whose chain it cannot follow.

set db_path  $::env(DB)
set out_path $::env(OUT)

source flow/libraries.tcl
read_db $db_path

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|HB)[^_]*_ASAP7} $master]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# Pins at the far end of a buffer chain, as {kind inst_or_port pin}
proc chain_sinks {inst {depth 0}} {
    if {$depth > 200} {
        error "buffer chain from [$inst getName] longer than 200"
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
    }
    set sinks {}
    foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer $load]} {
            lappend sinks {*}[chain_sinks $load [expr {$depth + 1}]]
        } else {
            lappend sinks [list cell [$load getName] [[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# The pin that drives a chain, through buffers, as {kind name master}
proc chain_source {inst {depth 0}} {
    if {$depth > 200} {
        error "buffer chain into [$inst getName] longer than 200"
    }
    set net [[input_iterm $inst] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no input net"
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_buffer $driver]} {
            return [chain_source $driver [expr {$depth + 1}]]
        }
        return [list cell [$driver getName] [[$driver getMaster] getName]]
    }
    error "no driver found for the chain into [$inst getName]"
}

proc sink_class {sink source} {
    lassign $sink kind name pin
    lassign $source source_kind source_name source_master
    if {$kind eq "none"} {
        return unloaded
    }
    if {$kind eq "port"} {
        return output_port
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set master_name [$master getName]
    if {[string match fakeregfile* $master_name]} {
        return macro_input
    }
    if {$master_name eq "dlx_slice"} {
        return slice_input
    }
    if {[regexp {^(SDFH|DFFHQN)} $master_name]} {
        if {$pin eq "SI"} {
            return scan_path
        }
        if {$source_kind eq "cell" && $source_master eq "dlx_slice"} {
            return assembly_flop
        }
        if {$source_kind eq "port"} {
            return port_register
        }
    }
    return other
}

set out [open $out_path w]
puts $out "name master area_um2 class source sink"
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set sinks  [chain_sinks $inst]
    set source [chain_source $inst]
    if {[llength $sinks] == 0} {
        set sinks [list [list none - -]]
    }
    # A chain that fans out is classed by its first sink of the highest
    # rank: macro, slice, port, then registers.
    set classes [lmap sink $sinks { sink_class $sink $source }]
    set class other
    foreach rank {macro_input slice_input output_port assembly_flop port_register scan_path other unloaded} {
        if {$rank in $classes} {
            set class $rank
            break
        }
    }
    set first [lindex $sinks [lsearch -exact $classes $class]]
    set sink_text [expr {[lindex $first 0] in {port none} ? [lindex $first 1] : "[lindex $first 1]/[lindex $first 2]"}]
    set source_text [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : "[lindex $source 1]([lindex $source 2])"}]
    puts $out [format "%s %s %.4f %s %s %s" [$inst getName] [$master getName] $area $class \
        [string map {" " _} $source_text] [string map {" " _} $sink_text]]
    incr count
}
close $out
puts "hold buffers: $count in $db_path"
