# =============================================================================
# synth.tcl: gatesyn synthesis of one level at SS
# =============================================================================

# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR RTL_FILES..
lassign $argv level sdc_file out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(TOOL_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# RVT is read first because the first library sets the units (ps, fF). The
# macro views come last, since they are written in ns and pF.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty $macro_lib
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}

# Weak xp cells are kept out as in the kit's own flow. Flops without a scan
# twin (DFFHQx4, negative edge, set/reset) are barred, so that layout can swap
# every DFFHQN for an SDFH. Scan flops and clock gates come only from layout
# and from the RTL's own clock-gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# =============================================================================
# Design
# =============================================================================

# Registers keep their source names and polarity, so that the sign-off RTL
# check and the equivalence checker can pair them, and replicated coefficient
# registers stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The RTL instantiates every clock gate it needs.
set_clock_gating -off

set black_boxes {}
if {$level eq "dlx_top"} {
    set black_boxes {-blackbox dlx_slice}
}
read_rtl -top $level {*}$black_boxes {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv

report_results                    > $out_dir/results.txt
report_cell_usage                 > $out_dir/cells.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_checks -group_path_count 20 > $out_dir/paths.txt

# =============================================================================
# Threshold mix
# =============================================================================

set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set report [open $out_dir/threshold.txt w]
dict for {vt count} $counts {
    puts $report [format "%-4s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
