# =============================================================================
# geometry.tcl: placement helpers shared by the layout stages
# =============================================================================

# Mean of the instances' centres, in um
proc centre_of {insts} {
    set dbu   [[ord::get_db_block] getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter] / double($dbu)}]
        set sum_y [expr {$sum_y + [$box yCenter] / double($dbu)}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
