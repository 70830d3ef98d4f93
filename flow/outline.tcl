# =============================================================================
# outline.tcl: slice and top outline from the top's aspect
# =============================================================================

# =============================================================================
# Grid and margins
# =============================================================================

set row_pitch         0.270
set site_pitch        0.054
set core_space        1.08
set slice_utilization 0.57
set top_aspect        1.6

# Strips are measured from the top's core edge to the slice bands, each with
# its own channel, and every channel is a whole number of rows, so that the
# bands sit on the top's row grid.
set channel    [expr {37 * $row_pitch}]
set west_strip 20.0
set east_strip 48.0

# =============================================================================
# Slice core from the top's aspect
# =============================================================================

# The four slices are stacked north to south between the strips, so the top
# can reach its aspect only if the slice's height follows from it. With the
# slice core h high and A / h wide, s the core space and c the channel:
#
#   top die width   A / h + 2s + west + c + c + east + 2s  =  A / h + K
#   top die height  4 (h + 2s) + 5c + 2s                   =  4h + L
#   aspect r        (A / h + K) / (4h + L)
#
# so h is the positive root of 4r h^2 + (rL - K) h - A = 0. It is rounded to
# whole rows, and the width in sites then holds A.
proc slice_core_size {area} {
    global row_pitch site_pitch core_space top_aspect channel west_strip east_strip

    set fixed_width  [expr {$west_strip + $east_strip + 2 * $channel + 4 * $core_space}]
    set fixed_height [expr {5 * $channel + 10 * $core_space}]
    set linear       [expr {$top_aspect * $fixed_height - $fixed_width}]
    set height [expr {(sqrt($linear * $linear + 16.0 * $top_aspect * $area) - $linear) / (8.0 * $top_aspect)}]

    set rows  [expr {int(round($height / $row_pitch))}]
    set sites [expr {int(ceil($area / ($rows * $row_pitch) / $site_pitch))}]
    return [list $rows $sites]
}
