# =============================================================================
# a1_dlx_top.tcl: revision A1 of the top, poisoned-line flag
# =============================================================================

source eco/a1_start.tcl

# =============================================================================
# Poisoned-line flag
# =============================================================================

# The flag is set by the release pulse count_poison, cleared by a write of
# STATUS with bit 1 at 1 and by the core reset, and read as STATUS bit 1.
# The gates come from the group at the register block's access address.
eco_change poison_flag
set site    [eco_registers {u_regs.access_address*}]
set address [eco_bus u_regs.access_address 2 15]

# The read term's AO22 lies on bit 1's read path, so it is taken first, from
# the group nearest the register that it feeds.
set hold_register [eco_register {u_regs.read_hold[1]}]
set read_gate     [eco_spare ao22 [list $hold_register]]

set set_gate [eco_spare inv $site]
set poison_n [eco_find_net {poison u_replay.count_poison} {!$poison} $set_gate]
set poison   [eco_gate $set_gate [list A $poison_n] poisoned_release]

# Clearing write
set select_gate [eco_spare nand2 $site]
set strobe [eco_find_net {pending u_regs.access_pending write u_regs.access_write} {$pending && $write} $select_gate]
set status [eco_find_net [list address $address] {$address == 4} $select_gate]
set status_write_n [eco_gate $select_gate [list A $strobe B $status] status_write_n]
set data_n [eco_net [eco_register {u_regs.access_data[1]}] QN]
set clear  [eco_gate [eco_spare nor2 $site] [list A $status_write_n B $data_n] poisoned_clear]

# Flag register, on the clock leaf of its group. The D input of core_running
# is the core reset level, 1 outside reset.
set flag_gate [eco_spare flop $site]
set flag_n  [eco_gate $flag_gate {} poisoned_line_n]
set hold    [eco_gate [eco_spare nor2 $site] [list A $flag_n B $clear] poisoned_hold]
set running [eco_net [eco_register u_regs.core_running] D]
set next    [eco_gate [eco_spare ao22 $site] [list A1 $running A2 $poison B1 $running B2 $hold] poisoned_next]
eco_join $flag_gate D $next
set flag    [eco_gate [eco_spare inv $site] [list A $flag_n] poisoned_line]

# Read term of bit 1. The read multiplexer of bit 1 has no term for the
# STATUS address, so the flag's term joins at the D input of read_hold[1],
# which then takes 1 in an access of STATUS with the flag set and its A0
# input otherwise. The term takes the core reset level, because read_hold
# loads only outside reset.
set value [eco_net $hold_register D]
set load_gate [eco_spare nand2 $site]
set pending [eco_find_net {pending u_regs.access_pending} {$pending} $load_gate]
set load_n [eco_gate $load_gate [list A $pending B $running] status_load_n]
set flag_read_n [eco_gate [eco_spare nand2 $site] [list A $status B $flag] status_flag_n]
set term [eco_gate [eco_spare nor2 $site] [list A $load_n B $flag_read_n] status_bit_1]
set read_next [eco_gate $read_gate [list A1 $value A2 $value B1 $term B2 $term] status_read_next]
eco_join $hold_register D $read_next

# =============================================================================
# Scan
# =============================================================================

# The flag's flop goes into a chain between two flops of its own clock leaf
# that are joined directly, the pair nearest to it, so that both new hops
# have the skew of one leaf. Every stage of a chain inverts, and the next
# flop takes the flag's QN.
set leaf [eco_net $flag_gate CLK]
lassign [centre_of [list $flag_gate]] flag_x flag_y
set pairs {}
foreach iterm [$leaf getITerms] {
    set flop [$iterm getInst]
    set output [$flop findITerm QN]
    if {![string match SDFH* [[$flop getMaster] getName]] || [string match spare_* [$flop getName]]} continue
    if {[$output getNet] eq "NULL"} continue
    foreach load [eco_loads [$output getNet]] {
        lassign $load load_inst load_pin
        if {$load_pin ne "SI" || [[$load_inst findITerm CLK] getNet] ne $leaf} continue
        lassign [centre_of [list $flop]] x y
        lappend pairs [list [expr {abs($x - $flag_x) + abs($y - $flag_y)}] [$flop getName] $flop $load_inst]
    }
}
if {![llength $pairs]} {
    error "no two chained flops on [$leaf getName]"
}
lassign [lindex [lsort -real -index 0 [lsort -index 1 $pairs]] 0] distance name scan_previous scan_next
puts [format "  scan: between %s and %s, %.1f um away" [$scan_previous getName] [$scan_next getName] $distance]
eco_join $flag_gate SE [eco_net $scan_previous SE]
eco_join $flag_gate SI [eco_net $scan_previous QN]
eco_join $scan_next SI $flag_n
lappend scan_links [list $scan_previous $flag_gate $scan_next]

source eco/a1_finish.tcl
