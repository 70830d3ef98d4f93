# =============================================================================
# a1_dlx_slice.tcl: revision A1 of the slice, ten-error frames
# =============================================================================

source eco/a1_start.tcl

# =============================================================================
# Ten-error frames
# =============================================================================

# A locator degree of 10 or more clears count_correct_en, so that the frame
# fails on its degree. The gates come from the group at the root counter.
eco_change ten_errors
set counter [eco_registers {u_chien.roots_so_far* u_chien.group_count*}]

# The D input of each count_degree bit carries root_degree
foreach bit {1 2 3 4} {
    set degree($bit) [eco_net [eco_register u_chien.count_degree\[$bit\]] D]
}
set correct_n [eco_net [eco_register u_chien.root_correct_en] QN]

set range [eco_gate [eco_spare ao22 $counter] \
    [list A1 $degree(3) A2 $degree(2) B1 $degree(3) B2 $degree(1)] degree_range]
set below [eco_gate [eco_spare nor2 $counter] [list A $degree(4) B $range] degree_below_ten]
set above [eco_gate [eco_spare inv $counter] [list A $below] degree_ten]
set next  [eco_gate [eco_spare nor2 $counter] [list A $correct_n B $above] count_correct_en]

eco_join [eco_register u_chien.count_correct_en] D $next

source eco/a1_finish.tcl
