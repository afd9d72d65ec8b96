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

# The DAC lane leaf is fed two levels up, as in the three-tap partition: fed one level up, the
# partition's view took 0.7 ps more between its DAC and tx_fclk arcs than release 4.0's, and the
# die-pin windows missed by 9.6 and 10.8 ps at SS (release 4.2); two levels up, by 8.7 and 9.3 ps
# (trial, before the lane leaf stood at the flops' middle).
set lane_leaf_lift {dpd_branch 2}

# The 41 um strip leaves the rows beside the table macros near full at global route, so the
# partition is spread a little further.
set place_density(dpd_branch) 0.55
