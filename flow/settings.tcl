# FLOORPLAN SETTINGS
# Partition: a strip of fixed height; its width follows from the netlist's area.
set branch_height 50.0
set branch_utilization 0.52
# Growth of the placed cell area over the scan netlist: hold buffers, repair and clock tree.
set branch_growth 1.12
set core_margin 1.08
set macro_halo 2.0
set macro_channel 12.0
set macro_channel_min 10.0
# Between mirrored pairs, whose backs would otherwise abut.
set pair_gap 0.4
set link_column 10.0
# Height of the link column's region that holds the DAC lane, centred on the east pins.
set lane_span 12.0
# M5 supply straps, VDD and VSS side by side, which are also the partition's supply pins.
set branch_strap_width 0.12
set branch_strap_spacing 0.072
set branch_strap_pitch 2.7
set branch_strap_offset 0.3

# Top: four partition strips along the east edge, branch 0 northmost, the top's own region in
# the west with the capture memories beside the corridor, and an east strip for the DAC port
# buffers and observation receivers. The die is about twice as wide as tall: the strips keep
# their 50 um height with narrow channels, since the top routes over them on M6 and M7.
set top_height 216.0
set top_region_width 165.0
set top_corridor 20.0
set top_east_strip 12.0
set top_partition_channel 4.0
# Offset from the core's west edge of the extra M5 supply pair in the east strip of the 432 um
# die, between the last regular pair and the core's east edge.
set top_edge_strap 426.4
# Offset of the M7 straps, so that one pair stands over the east strip.
set top_strap_offset_m7 12.5
set top_port_strip 12.0
# Height of the east strip's region that holds each observation receiver.
set receiver_span 90.0

# SPARE CELLS (specification, Floorplan, Spare cells)
# One group, in LVT: cell and count, in the order the cells stand along the group's two rows.
# Release 1.2's change, a 15-bit match or'ed into a register's next state, takes the two OR5,
# two NOR2, a NAND2, the NOR3 and the AO21 of one group.
set spare_group {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 NOR3x1 1 AOI21x1 1 OAI21x1 1 AO21x1 1
    AND5x1 1 OR5x1 2 XOR2x1 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
set spare_flavour _ASAP7_75t_L
# Cells that a metal-only change rewires and that every step keeps with their output nets: the
# REVISION bits' tie cells, which repair would otherwise take for constants.
set metal_programmable {u_control.u_revision.u_bit*}
# Largest distance in um (Manhattan) from any point of a level's standard-cell area to the
# nearest group: an x1 spare slows by about 1 ps a um of wire at SS, so a fix whose two legs run
# this far costs about 80 ps (specification, Floorplan, Spare cells).
set spare_reach 40.0
# At the top, groups stand only where registers are, chosen on a first placement that is then
# undone; registers moved by up to this many um (Manhattan) by the placement that counts. With
# 6 um, three input registers beside the partitions' west edge ended 43 to 50 um from the
# nearest group, having moved by at least 11 and 16 um once the partitions' release 3.0 views
# were read; with 16 um one input register still ended 40.3 um from its group.
set spare_register_margin(dpd_top) 20.0
# After the placement, a register farther than the reach less this many um from every group gets
# a group of its own (place stage); the legaliser and repairs move registers by a few um.
set spare_reach_round_margin 5.0

# LAYERS
set branch_pin_layer_h M4
set branch_pin_layer_v M5
set top_pin_layer_h M4
set top_pin_layer_v M5
set signal_layers(dpd_branch) M2-M5
set signal_layers(dpd_top) M2-M7
set clock_layers(dpd_branch) M4-M5
set clock_layers(dpd_top) M4-M7

# SCAN CHAINS
# Each chain keeps to one clock. At the top, chains 0 to 7 are the partitions', two each.
set scan_plan(dpd_branch) {{scan_in[0] core_clk} {scan_in[1] core_clk}}
set scan_plan(dpd_top) {{scan_in[8] core_clk} {scan_in[9] core_clk} {scan_in[10] hclk}
    {scan_in[11] fb_clk0} {scan_in[12] fb_clk1}}
set partition_chains 2
# Test controls that reach every scan flop or reset synchroniser.
set scan_enables(dpd_branch) {scan_en}
set scan_enables(dpd_top) {scan_en scan_mode}
# Inputs whose shift-mode minimum outside delay (0) lies below func mode's, with their clock.
set shift_hold_inputs(dpd_branch) {{in_* cfg_* out_enable rst_n peaking scan_en} core_clk}
set shift_hold_inputs(dpd_top) {obs0_* fb_clk0 obs1_* fb_clk1}
# Die inputs whose hold is repaired with an offset in hand, and the offset in ps. Flat timing
# counts the die's input budgets from the mean core_clk arrival over every register, the
# partitions' included, and sign-off from the top's own registers; on the release layouts
# (flow-066) the first stood 35.7 ps (SS) and 16.3 ps (FF) before the second, and the west input
# registers met sign-off's hold by 23.6 and 8.6 ps but missed flat hold by 12.1 and 7.7 ps. The
# scan inputs of the partitions' chains are left out: their paths cross the die, keep 28 ps of
# setup at SS, and meet flat hold.
set flat_hold_inputs(dpd_branch) {}
set flat_hold_inputs(dpd_top) {{ant*_tdata* ant*_tvalid frame_sync scan_in[8] scan_in[9]} core_clk}
set flat_hold_offset 40
# Width in um of the columns along which a chain runs.
set scan_column 20.0

# PLACEMENT
set place_density(dpd_branch) 0.60
set place_density(dpd_top) 0.55
set tap_distance 25

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R

# CLOCK TREE
# Shallow trees of LVT buffers; skew and slew in ps, as in the SDC.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24
# Slew and longest span in um of a feedback clock leaf in the east strip.
set feedback_clock_max_slew 40
set feedback_leaf_span 25
# Leaf of each edge's 17 capture flops of an observation link.
set capture_leaf_buffer BUFx8_ASAP7_75t_R
set lane_leaf_buffer BUFx12f_ASAP7_75t_L
# Tree levels above its leaf from which the DAC lane leaf is fed, by level (see the clock tree
# stage). In release 3.0's partition, 0, 1, 2 and 3 levels gave a spread of the SS view's DAC and
# tx_fclk arcs of 38.3, 35.4, 34.0 and 33.3 ps; at 2 the lane flops come 52 ps earlier (167 ps
# at SS) and sign-off's port skew reads 43.9 ps against its 50; at 3 it read 59.7 ps.
set lane_leaf_lift {dpd_branch 2}
# The top's partitions hang on a feed of their own from the clock port (see the clock tree
# stage): a leaf buffer at each partition's west edge, level with its clock pin, and one buffer
# over each group of this many.
set partition_feed_fanout(dpd_top) 4
set partition_node_buffer BUFx16f_ASAP7_75t_L
set partition_leaf_buffer BUFx12f_ASAP7_75t_L
# The top's core_clk root buffer stands at the clock pin (see the clock tree stage).
set root_at_port(dpd_top) 1
# Distance in um of the tree buffers from a row's end: one pitch of each level's M5 straps.
set row_end_clearance(dpd_top) 10.8
set row_end_clearance(dpd_branch) $branch_strap_pitch
# Cells of the DAC lane's pin paths: rising (H) and falling (L) flops, and one buffer a pin in
# the partition and in the top's east strip. Of the buffers that sign-off's port rule allows,
# BUFx5 gave the partition's lane the least spread (lane record, fourth layout).
set lane_flops {H SDFHx4_ASAP7_75t_SL L SDFLx4_ASAP7_75t_SL}
set lane_pin_buffer(dpd_branch) BUFx5_ASAP7_75t_SL
set lane_pin_buffer(dpd_top) BUFx4f_ASAP7_75t_SL
set lane_load_buffer BUFx2_ASAP7_75t_R
# A port buffer that a repair took out comes back as the cell that placement gave most ports.
set port_buffer_cell BUFx2_ASAP7_75t_R
# In the partition, a BUFx12f at an SRAM's clock pins was the place of the worst supply drop,
# 0.501% against the partition's 0.5%.
set clock_sram_buffer(dpd_branch) BUFx6f_ASAP7_75t_L
set clock_sram_buffer(dpd_top) BUFx12f_ASAP7_75t_L
set sram_clock_pins {fakeregfile_128x64 {rclk wclk} fakeram_256x128 clk fakeram7_256x256 clk}
set sram_clock_gate ICGx4_ASAP7_75t_L
# A register clock gate with more sinks than one leaf takes may get a larger cell before the tree.
# Behind an x1 gate the tree builder puts a root buffer, and that branch then sets the depth of
# the whole tree: release 3.0's 9 levels against release 2.0's 7 came from the gain table's
# activity gate (517 flops) hanging two levels deeper on the new placement. Releases 3.0 to 4.2
# kept the three-tap tree; both configurations size the gate.
set register_clock_gate ICGx4_ASAP7_75t_L
# In the partition each SRAM clock buffer stands centred on a supply strap pair: the first pair's
# centre and the pitch, in database units. Its current, the largest of any cell there, ran 2.3 um
# along the rails to the next pair and left its VSS pin 0.516% down, over the partition's 0.5%,
# on the first layout with spare cells (0.474% on release 1.1's, with a quieter neighbour).
set sram_buffer_straps [dict create dpd_branch [list \
    [expr {round(($core_margin + $branch_strap_offset + ($branch_strap_width + $branch_strap_spacing) / 2) * 1000)}] \
    [expr {round($branch_strap_pitch * 1000)}]]]

# REPAIR AFTER THE TREE
# The SRAMs ask 50 ps of hold at every corner, and flat timing reads hold inside a partition
# a few ps worse than the partition alone. Sign-off read an SRAM input 4 ps short of hold at
# FF where the routed repair, at a margin of 5 ps, saw it met.
set setup_margin 10
set hold_margin 15
set routed_hold_margin 10
# Hold kept in hand in shift mode. At 0 an observation input of the top missed the tester's
# hold at FF by 0.14 ps once extracted.
set shift_hold_margin 2
# Percent of the slew and load limits kept in hand on the scan enable tree.
set scan_tree_margin 10
# Options of the hold repair that the tool hooks may add.
set hold_repair_options {}

# ROUTING
# Layers and factor of the rule for the top's nets across the partitions.
set crossing_rule(dpd_branch) {}
set crossing_rule(dpd_top) {M6:M7 *2}
# Capacity kept back on each layer range for the detailed router.
set route_adjustment(dpd_branch) {M2-M3 0.1 M4-M5 0.05}
set route_adjustment(dpd_top) {M2-M3 0.3 M4-M7 0.2}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# DERIVATIVES
# A derivative's outline, macro rows, pin spans and tree settings replace the ones above.
if {[info exists ::env(FLOW_CONFIG)] && [file exists [file join [file dirname [info script]] config $::env(FLOW_CONFIG).tcl]]} {
    source [file join [file dirname [info script]] config $::env(FLOW_CONFIG).tcl]
}
