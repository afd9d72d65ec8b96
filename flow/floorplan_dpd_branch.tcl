# BRANCH PARTITION: a strip of fixed height on the top's east side. Data flows west to east:
# shaping, index and interpolation logic in the west, the table macros in the east part with
# their address and read registers in the channels, and the link unit in the east column.

set block [ord::get_db_block]
set db [ord::get_db]

# TABLE MACROS
# With three taps a word is 72 bits, so each bank takes two macros.
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { dict set by_name [$inst getName] $inst }
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
set per_bank [expr {$::env(TAPS) > 2 ? 2 : 1}]
if {[llength $macros] != 4 * $per_bank} {
    error "TAPS $::env(TAPS) needs [expr {4 * $per_bank}] table macros, the netlist has [llength $macros]"
}
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]

# OUTLINE
# Width from the scan netlist's area at the target utilization, with room for growth.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set site_height 0.27
set core_height [expr {floor(($branch_height - 2 * $core_margin) / $site_height) * $site_height}]
set core_width [expr {($cell_area * $branch_growth + $macro_area) / ($branch_utilization * $core_height)}]
set die_width [expr {ceil($core_width + 2 * $core_margin)}]
if {[info exists ::env(BRANCH_WIDTH)]} { set die_width $::env(BRANCH_WIDTH) }
set die_height $branch_height
puts [format "floorplan: %s %.1f x %.1f um, cells %.0f um2 with scan flops, macros %.0f um2" \
    $design $die_width $die_height $cell_area $macro_area]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_TRACKS)

# Mirrored pairs along the east side: the west macro of a pair is flipped (MY) so that both
# pin edges face the pair's channel. Pairs stand back to back with a gap that keeps the macros'
# M1 to M3 obstructions apart, and no cell is placed in it.
set core_right [expr {$die_width - $core_margin}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pairs [expr {[llength $macros] / 2}]
set site_width 0.054
set first_x [expr {$core_right - $link_column - $pairs * $pair_width - $pairs * $pair_gap}]
set macro_y [on_tracks [expr {$core_margin + ($core_height - $macro_height) / 2}] $core_margin $site_height]
set x [expr {$core_margin + [snap [expr {$first_x - $core_margin}] $site_width]}]

# The router drops vias into an SRAM pin that an M3 or M5 track crosses, and those break the
# spacing to the SRAM's own M4 supply rails. Each SRAM moves east by sites until no such track
# crosses its 24 nm pins, so that they take planar M4 wires alone.
proc planar_x {x flipped width} {
    set edge [expr {$flipped ? $width - 0.024 : 0.0}]
    for {set step 0} {$step < 8} {incr step} {
        set low [expr {round(($x + $edge) * 1000)}]
        set clear 1
        foreach {offset pitch} {9 36 12 48} {
            set next [expr {$offset + (($low - $offset + $pitch - 1) / $pitch) * $pitch}]
            if {$next <= $low + 24} { set clear 0 }
        }
        if {$clear} { return $x }
        set x [expr {$x + 0.054}]
    }
    error "no place near $x where the SRAM pins are clear of M3 and M5 tracks"
}

set dbu [$block getDbUnitsPerMicron]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [lindex $macros [expr {2 * $pair}]]
    set east [lindex $macros [expr {2 * $pair + 1}]]
    set x [planar_x $x 1 $macro_width]
    place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation MY -exact
    set x [expr {$x + ceil(($macro_width + $macro_channel) / $site_width) * $site_width}]
    set x [planar_x $x 0 $macro_width]
    place_macro -macro_name [$east getName] -location [list $x $macro_y] -orientation R0 -exact
    set x [expr {$x + ceil($macro_width / $site_width) * $site_width}]
    if {$pair < $pairs - 1} {
        set gap_end [expr {$x + ceil($pair_gap / $site_width) * $site_width}]
        odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}] \
            [expr {round($gap_end * $dbu)}] [expr {round(($macro_y + $macro_height) * $dbu)}]
        set x $gap_end
    }
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# DAC LANE
# The link unit, with the lane's 36 flops and their XORs, stands in the link column level with
# the east pins, so that every flop-to-pin path is short and all of them match for the pin
# window. Its Q and frame holding flops go with it, since they feed the falling flops half a
# cycle later.
set lane_x0 [expr {$core_right - $link_column + $macro_halo}]
set lane_y0 [expr {$die_height / 2 - $lane_span / 2}]
set dbu [$block getDbUnitsPerMicron]
set lane_region [odb::dbRegion_create $block lane]
odb::dbBox_create $lane_region [expr {round($lane_x0 * $dbu)}] [expr {round($lane_y0 * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($lane_y0 + $lane_span) * $dbu)}]
set lane_group [odb::dbGroup_create $lane_region lane]
set lane_cells 0
foreach inst [$block getInsts] {
    if {[string match "u_link.*" [$inst getName]]} {
        $lane_group addInst $inst
        incr lane_cells
    }
}
puts "floorplan: $lane_cells link unit cells in the link column"

# PINS
# Clock at the middle of the north edge; DAC link on the east edge in the die's order, with
# the forwarded clock among its data bits; all else on the west edge in data-flow order.
# The clock pin is on M5 like the straps, so it stands in the middle of the gap between two
# strap pairs nearest the edge's middle.
set gap_offset [expr {$core_margin + $branch_strap_offset \
    + ($branch_strap_width + $branch_strap_spacing + $branch_strap_pitch) / 2}]
set clock_x [expr {$gap_offset + round(($die_width / 2 - $gap_offset) / $branch_strap_pitch) * $branch_strap_pitch}]
place_edge_pins {core_clk} north $branch_pin_layer_v $clock_x $clock_x

set dac_bits [ports_matching {dac_data*}]
set half [expr {[llength $dac_bits] / 2}]
set east_pins [concat [lrange $dac_bits 0 [expr {$half - 1}]] [ports_matching {tx_fclk* dac_frame*}] \
    [lrange $dac_bits $half end]]
set pin_span [expr {$die_height - 2 * $core_margin - 2.0}]
set middle [expr {$die_height / 2}]
set east_span [expr {min($pin_span, 0.5 * [llength $east_pins])}]
place_edge_pins $east_pins east $branch_pin_layer_h [expr {$middle + $east_span / 2}] [expr {$middle - $east_span / 2}]

set placed [concat core_clk $east_pins]
set west_pins [ports_matching {in_* cfg_* peaking rst* scan_en scan_in* tap_* scan_out*} $placed]
set others [ports_matching {*} [concat $placed $west_pins]]
set west_pins [concat $west_pins $others]
place_edge_pins $west_pins west $branch_pin_layer_h [expr {$die_height - $core_margin - 1.0}] [expr {$core_margin + 1.0}]

# SPARE CELL PLACES
# One group in each pair's channel at each row of places, where the address and read registers
# sit, then a grid over the logic west of the macros. The link column, whose rows hold the DAC
# pin paths and the lane, gets none. The groups are placed once the taps stand (floorplan.tcl).
set core_top [expr {$core_margin + $core_height}]
set spare_places {}
set grid_rows [spare_grid $core_margin $core_margin [expr {$core_margin + 1.0}] $core_top $spare_reach]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_box [[lindex $macros [expr {2 * $pair}]] getBBox]
    set east_box [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / (2.0 * $dbu)}]
    foreach place $grid_rows { lappend spare_places [list $channel_x [lindex $place 1]] }
}
set macro_west [expr {[[[lindex $macros 0] getBBox] xMin] / double($dbu) - $macro_halo}]
lappend spare_places {*}[spare_grid $core_margin $core_margin $macro_west $core_top $spare_reach]
set spare_keepouts [list [list [expr {$core_right - $link_column}] 0.0 $die_width $die_height]]
