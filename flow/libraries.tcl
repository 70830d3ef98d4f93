# =============================================================================
# libraries.tcl: kit, macro views and wire values for one corner
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}

# Where the kit has two releases of one library, the newer is read.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set releases [lsort -decreasing [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        read_liberty [lindex $releases 0]
    }
}
foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty $macro_lib
}

# Weak xp cells and flops without a scan twin stay out of every repair, as in
# synthesis. New clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*}
