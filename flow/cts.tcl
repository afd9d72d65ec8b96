source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $::env(PLACED_DB)
read_sdc $::env(DESIGN_SDC)
source_tool_hooks
source $::env(PLATFORM_SETRC)
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
set_dont_use $::env(DONT_USE)
unset_dont_use {SDF*}
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers
# about them. Their pins leave the net now and hang on the register tree once it stands.
set sram_pins [unhang_sram_clocks [dict keys $sram_clock_pins] [lsort -unique [concat {*}[dict values $sram_clock_pins]]]]
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# PARTITION CLOCK FEED
# The builder balances the registers against a partition's clock pin plus the insertion delay
# of its timing model, and pads every branch to the slowest, so the top's latency follows where
# it puts the partitions' pins. That follows its own choice of the upper tree: on release 4.1's
# placement it put them 47 ps later than on release 4.0's, and the registers came two levels
# deeper to match (10 levels, 485 ps at SS). A level that names partition_feed_fanout hangs its
# partitions' clock pins on a feed of its own from the clock port before the tree is built
# (build_partition_feed in clock.tcl), and the builder balances the registers against it.
if {[info exists partition_feed_fanout($design)]} {
    set feed [build_partition_feed core_clk $partition_feed_fanout($design) $partition_leaf_buffer $partition_node_buffer]
    puts "cts: partitions' clock feed of [llength $feed] buffers from the port: [join $feed { }]"
}

# SCAN ENABLE TREE
# Case analysis holds scan_en still in both modes, so repairs would leave its net unbuffered;
# it gets its tree while the case is lifted. Extracted wires slowed one such tree by 4% over
# the placement estimate, so the tree keeps a margin.
foreach port $scan_enables($design) { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
repair_design -slew_margin $scan_tree_margin -cap_margin $scan_tree_margin
read_sdc $::env(DESIGN_SDC)

# LEVEL
source [file join [file dirname [info script]] cts_$design.tcl]
global_connect

# REGISTER CLOCK GATES
if {$register_clock_gate ne ""} {
    set sized_gates [size_register_clock_gates $clock_cluster_size $register_clock_gate]
    puts "cts: [llength $sized_gates] register clock gates take $register_clock_gate: $sized_gates"
}

# CLOCK TREE
# A level that builds some trees of its own names the nets left to this one.
set tree_nets [expr {[info exists main_clock_nets] ? [list -clk_nets $main_clock_nets] : {}}]
clock_tree_synthesis {*}$tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
puts "cts: [hang_sram_clocks $sram_pins $clock_sram_buffer($design)] SRAMs hung on the register tree"

# ROOT AT THE PORT
# The builder may stand the root buffer at the middle of its loads: on release 4.1's placement
# 84 um from core_clk's pin, whose driving cell in the SDC (BUFx4) then took 34 ps at SS to
# reach it, against 6 ps with the root at the pin (release 4.0). The root moves beside the pin,
# which is common to every sink, so the tree's balance stays, at a level that names
# root_at_port.
if {[info exists root_at_port($design)]} {
    lassign [move_root_to_port core_clk] root distance
    puts [format "cts: root buffer %s moved %.1f um to the core_clk pin" $root $distance]
}

# DAC LANE FEED
# The tree takes the lane leaf's input as one register sink, so the lane flops come a leaf
# buffer later than the registers. The partition's timing view carries the whole clock path
# to the DAC pins in each arc, so that at the top the derates act on it without the credit of
# the common path: each ps of lane latency costs about 0.1 ps of the die pins' window. The
# leaf is fed the given number of levels higher up.
set lane_lift [expr {[dict exists $lane_leaf_lift $design] ? [dict get $lane_leaf_lift $design] : 0}]
if {$lane_lift > 0} {
    lassign [lift_clock_input [$block findInst clock_lane_leaf] $lane_lift] driver distance
    puts [format "cts: DAC lane leaf fed by %s, %d levels up, %.1f um away" $driver $lane_lift $distance]
}
global_connect
detailed_placement

# ROW ENDS
# At the top, three of the tree's upper buffers and the partitions' feed node stood together at
# the rows' east ends beside the partitions, and a leaf buffer at a row's west end beside a
# capture memory: the static drop there read 12.4 and 14.9 mV (2.1% of the supply), where the
# rest of the top stayed within 10.5 mV. A level that names row_end_clearance keeps its tree
# core_clk buffers that far from a row's end, or in the middle of a shorter row (the rows between
# the capture memories and the partitions are 17 um long). The feedback clocks' trees stay as
# built for the capture window: moved too, they took 9 ps of the derivative's capture hold. In
# the three-tap partition a leaf's upper buffer at a row's west end beside a table macro read
# 3.04 mV (0.43%, release 4.2), where its rails reach the nearest strap from one side alone;
# there the clearance is one strap pitch (2.7 um).
if {[info exists row_end_clearance($design)]} {
    set moved [clear_row_ends core_clk $row_end_clearance($design)]
    puts "cts: [llength $moved] tree buffers moved off row ends: [join $moved { }]"
    detailed_placement
}

# REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree stands.
read_built_constraints
estimate_parasitics -placement
report_stage cts_before_repair

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_repair_options
repair_shift_hold
detailed_placement
check_placement -verbose

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
write_verilog $stage_dir/cts.v

estimate_parasitics -placement
report_stage cts
