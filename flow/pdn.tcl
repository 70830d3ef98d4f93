# =============================================================================
# pdn.tcl: power grid of the slice or the top
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Slice: rails to M6 pins
# =============================================================================

# The slice owns 0.7% of the 3% static drop. Rails on M1 and M2 reach an M5
# strap pair every 4.32 um (90 tracks), and M6 straps every 16 rows, which
# are the slice's supply pins for the top. Each frame-buffer macro draws
# 3 mW through its M4 rails, which two core straps per rail left 1.13% below
# the pins, so the macros get a grid of their own with an M5 pair every
# 0.864 um down to those rails.
if {$::env(LEVEL) eq "dlx_slice"} {
    define_pdn_grid -name core -pins M6
    add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 1.0
    add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -macro -name frame_buffers -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe  -grid frame_buffers -layer M5 -width 0.120 -spacing 0.312 -pitch 0.864 -offset 0.2
    add_pdn_connect -grid frame_buffers -layers {M4 M5}
    add_pdn_connect -grid frame_buffers -layers {M5 M6}
}

# =============================================================================
# Top: M8 and M9 mesh from the bump array
# =============================================================================

# The top owns 2.3% of the drop and carries the four slices' current as well
# as its own. Sign-off's drop check feeds a slice's current into the middle
# of each of its M6 pins, and in R12 the M6 pin from there to the nearest M7
# strap of its rail, 0.7 um on VDD and 1.8 um on VSS, took 38% of the drop
# at the slice (run R13). The two straps of an M7 pair therefore stand at the
# layer's 0.072 um spacing, and the pairs are set so that one straddles the
# slices' centre line, each strap's centre 0.308 um from it. M8 and M9
# carry no signals. M9 pairs stand every 12.5 um, whose places the bump
# array fixes, so each rail has a strap between its bump straps. A VSS bump
# column stands over the slices' centre line, but the nearest VDD column is
# 6.5 um away, so at full rate a slice's VDD current runs sideways on M8,
# which took 43% of the VDD drop (run R21). Over the slices M8 therefore
# carries two VDD straps for each VSS strap, in the slices' own grid. VSS
# current rises on M7 to the nearest VSS strap of M8, so these straps are
# 1.3 um wide and the VSS straps 6.9 um apart: at 2.0 um and 9.0 um VSS
# dropped 2.40%. Elsewhere M8 keeps its pairs, which the reorder macros
# need on both rails. M8 straps stand at the deck's wide-metal spacing. The
# grid generator takes only the first stripe of a layer in a grid, so a
# pattern is one stripe with its nets listed in order. The cut pitches keep the V6 and V8
# arrays inside the deck's spacing, which the grid generator's own arrays
# break. The reorder macros draw 4 mW each through their M4 rails and get the
# slice macros' dense M5 grid. The macros stand in abutting columns, and a
# halo on their north and south edges ended each macro's M5 straps 1.2 um
# inside it, so that 36 of their 704 rails got no via (runs R13 and R23).
# The halo stays on the pin edges only.
if {$::env(LEVEL) eq "dlx_top"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set slice_boxes [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "dlx_slice" ? [$inst getBBox] : [continue]}
    }]
    set slice_middle [expr {[[lindex $slice_boxes 0] xCenter] / double($dbu)}]
    set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set m7_offset    [expr {fmod($slice_middle - 0.308 - $core_left, 6.25)}]

    define_pdn_grid -name core
    add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32  -offset 1.0
    add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.0
    add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 6.25  -offset [format %.3f $m7_offset]
    add_pdn_stripe  -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 5.0
    add_pdn_stripe  -grid core -layer M9 -width 2.000 -spacing 4.250 -pitch 12.5  -offset 5.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -macro -name slices -cells dlx_slice -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
    add_pdn_stripe  -grid slices -layer M8 -width 1.300 -spacing 1.000 -pitch 6.90 -offset 2.0 -nets {VDD VDD VSS}
    add_pdn_connect -grid slices -layers {M7 M8}
    add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -macro -name reorder_buffers -cells fakeregfile_128x64 -halo {1.0 0.0 1.0 0.0}
    add_pdn_stripe  -grid reorder_buffers -layer M5 -width 0.120 -spacing 0.312 -pitch 0.864 -offset 0.2
    add_pdn_connect -grid reorder_buffers -layers {M4 M5}
    add_pdn_connect -grid reorder_buffers -layers {M5 M6}
}

pdngen
