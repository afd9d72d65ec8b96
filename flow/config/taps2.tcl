# TWO-TAP DERIVATIVE (specification, Two-tap derivative)
# Partition strips of 41 um, the lowest that routes the nets across the row of table macros, and
# a die twice as wide as it is tall.
set branch_height 41.0
set top_height 180.0
set top_width 360.0

# The east strip's extra M5 pair and one M7 pair over the strip.
set top_edge_strap 351.4
set top_strap_offset_m7 25.5

# Each receiver's region spans its two partitions and their channel.
set receiver_span 80.0

# With the gain table's activity gate sized, the tree has release 2.0's depth, and the DAC lane
# leaf fed one level up brings the lane flops back to release 2.0's arrival.
set register_clock_gate ICGx4_ASAP7_75t_L
set lane_leaf_lift {dpd_branch 1}

# The 41 um strip leaves the rows beside the table macros near full at global route, so the
# partition is spread a little further.
set place_density(dpd_branch) 0.55
