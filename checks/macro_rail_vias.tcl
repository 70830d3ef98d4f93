# =============================================================================
# macro_rail_vias.tcl: M4 supply rails of the reorder macros without a via
# =============================================================================

# Reads DB and counts, for each reorder macro, its M4 VDD and VSS rails and
# those that no M4-M5 via of the grid touches. Writes one line a macro and a
# verdict to OUT, and fails if any rail has no via, or if no macro is found.
# With DROP_RAIL set to 1, the vias over the lowest VDD rail of the first
# macro are left out of the count first, as a planted fault.

source flow/libraries.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via ne "NULL"} {
        return [[$via getBottomLayer] getName]
    }
    set via [$box getBlockVia]
    if {$via ne "NULL"} {
        return [[$via getBottomLayer] getName]
    }
    return ""
}

# An instance's M4 shapes of one supply pin, each as an odb::Rect in the
# block's coordinates
proc m4_rails {inst net_name} {
    set rails {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M4"} continue
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            [$inst getTransform] apply $rect
            lappend rails $rect
        }
    }
    return $rails
}

# Cuts of M4-M5 vias on each rail, as boxes in database units
set cuts [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [via_bottom $box] ne "M4"} continue
            dict lappend cuts $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Planted fault: the cuts over the lowest VDD rail of the first macro
if {[info exists ::env(DROP_RAIL)] && $::env(DROP_RAIL)} {
    set first ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set first $inst
            break
        }
    }
    if {$first eq ""} {
        error "no reorder macro for the planted fault"
    }
    set lowest ""
    foreach rect [m4_rails $first VDD] {
        if {$lowest eq "" || [$rect yMin] < [lindex $lowest 1]} {
            set lowest [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    lassign $lowest rx0 ry0 rx1 ry1
    set kept {}
    foreach cut [dict get $cuts VDD] {
        lassign $cut x0 y0 x1 y1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} continue
        lappend kept $cut
    }
    dict set cuts VDD $kept
}

set out [open $::env(OUT) w]
set macros 0
set bare_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    incr macros
    set line [$inst getName]
    foreach net_name {VDD VSS} {
        set rails 0
        set bare {}
        foreach rect [m4_rails $inst $net_name] {
            incr rails
            set hit 0
            foreach cut [dict get $cuts $net_name] {
                lassign $cut x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                lappend bare [format %.3f [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]]
            }
        }
        incr bare_total [llength $bare]
        append line [format "  %s %d rails, %d without a via%s" $net_name $rails [llength $bare] \
            [expr {[llength $bare] ? " (y = [join $bare {, }])" : ""}]]
    }
    puts $out $line
}
if {$macros == 0} {
    puts $out "macro-rail-vias: FAIL, no reorder macro found"
} elseif {$bare_total > 0} {
    puts $out "macro-rail-vias: FAIL, $bare_total rails without a via in $macros macros"
} else {
    puts $out "macro-rail-vias: PASS, every rail of $macros macros has a via"
}
close $out
