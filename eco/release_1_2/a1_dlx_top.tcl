# =============================================================================
# a1_dlx_top.tcl: revision A1 of the release 1.2 top, poisoned-line flag
# =============================================================================

# The change as built on the top of release 1.2 (commit ae0300f), whose read
# multiplexer has one net that collects bit 1's configuration terms. make and
# CI do not run it; it runs from a checkout of that commit.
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

# Read term of bit 1. It joins the read multiplexer where the terms of the
# configuration registers meet, which has more slack than the counters'
# branch. Both inputs of the AO22's second pair take those terms, so no
# constant is needed.
set term_gate [eco_spare ao22 $site]
set config [eco_find_net [list address $address \
    enable u_regs.correct_enable quiet {u_regs.quiet_cycles[1]} stall {u_regs.stall_timeout[1]}] \
    {($address == 1 && $enable) || ($address == 2 && $quiet) || ($address == 3 && $stall)} $term_gate]
set loads [eco_loads $config]
if {[llength $loads] != 1} {
    error "the configuration terms of bit 1 have [llength $loads] loads, not one"
}
lassign [lindex $loads 0] config_or config_pin
set term [eco_gate $term_gate [list A1 $status A2 $flag B1 $config B2 $config] status_bit_1]
eco_join $config_or $config_pin $term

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
