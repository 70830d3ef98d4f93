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

# Where the kit has two releases of one library, every corner reads the
# newest release that SS has, so that the corners share their timing arcs.
# With several corners (CORNER="SS FF") the macros' views come from
# MACRO_LIBS_<corner>.
if {[llength $corner] > 1} {
    define_corners {*}$corner
}
foreach library_corner $corner {
    set corner_option [expr {[llength $corner] > 1 ? [list -corner $library_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set releases [lsort -decreasing [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
            regexp {_nldm_([0-9]+)} [lindex $releases 0] -> release
            read_liberty {*}$corner_option [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_${release}.lib*]
        }
    }
    set macro_libs [expr {[llength $corner] > 1 ? $::env(MACRO_LIBS_$library_corner) : $::env(MACRO_LIBS)}]
    foreach macro_lib $macro_libs {
        read_liberty {*}$corner_option $macro_lib
    }
}

# Weak xp cells and flops without a scan twin stay out of every repair, as in
# synthesis. New clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*}
