# =============================================================================
# endpoint_slacks.tcl: the flow's own hold slack at a list of endpoints
# =============================================================================

# Reads BUILD_DIR/final.odb with the flow's extracted parasitics at one corner
# (CORNER) and mode (SDC), and writes the hold slack of each pin named in
# ENDPOINTS (one a line) to OUT, in ps, so that it can be set against
# sign-off's own slack at the same pins. A pin that is not found fails.

source checks/routed_timing.tcl

set in  [open $::env(ENDPOINTS)]
set out [open $::env(OUT) w]
while {[gets $in pin] >= 0} {
    set slack [get_property [get_pins $pin] slack_min]
    puts $out "$pin $slack"
}
close $in
close $out
