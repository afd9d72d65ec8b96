# TOP: the die holds the four branch partitions as strips along its east edge and the top's
# own logic in the west part.

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set site_height 0.27

# PARTITIONS
# Branch n drives DAC lane n; instances are taken in name order, branch 0 northmost.
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_branch"} { dict set by_name [$inst getName] $inst }
}
set branches [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $branches] != 4} { error "the top needs 4 branch partitions, the netlist has [llength $branches]" }
set branch_master [$db findMaster dpd_branch]
set branch_width [expr {[$branch_master getWidth] / 1000.0}]
set branch_height [expr {[$branch_master getHeight] / 1000.0}]

# OUTLINE
set die_width [expr {ceil($top_region_width + $top_corridor + $branch_width + $top_east_strip)}]
if {[info exists top_width]} { set die_width $top_width }
set die_height $top_height
set stack [expr {4 * $branch_height + 3 * $top_partition_channel}]
if {$stack > $die_height - 4.0} { error "four partitions of $branch_height um and their channels do not fit in $die_height um" }
puts [format "floorplan: %s %.1f x %.1f um, partitions %.1f x %.1f um" $design $die_width $die_height $branch_width $branch_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_TRACKS)

# The partitions stand on the grid at or east of their place, so that the east strip stays
# within its width.
set branch_x [on_tracks [expr {$die_width - $top_east_strip - $branch_width}] $core_margin $site_width 0.048 above]
set margin [expr {($die_height - $stack) / 2}]
set branch_y {}
for {set lane 0} {$lane < 4} {incr lane} {
    set y [expr {$die_height - $margin - ($lane + 1) * $branch_height - $lane * $top_partition_channel}]
    set y [on_tracks $y $core_margin $site_height]
    lappend branch_y $y
    place_macro -macro_name [[lindex $branches $lane] getName] -location [list $branch_x $y] -orientation R0 -exact
}

# The channels carry no wire along them on the lower layers: a net between the east strip and
# the west region went 239 um along one on M4, where double-width M6 was meant for it.
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
for {set lane 1} {$lane < 4} {incr lane} {
    set north [expr {round([lindex $branch_y [expr {$lane - 1}]] * $dbu)}]
    set south [expr {round(([lindex $branch_y $lane] + $branch_height) * $dbu)}]
    foreach layer {M2 M3 M4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($branch_x * $dbu)}] $south \
            [expr {round(($branch_x + $branch_width) * $dbu)}] $north
    }
}

# CAPTURE AND CORRELATION MEMORIES
# The capture memories stand as two mirrored pairs at the region's east side, beside the
# corridor where the partitions' tap outputs and the observation readers' data arrive, with
# each pair's pin edges facing its own channel. The correlation memory stands in the west part
# with its pins facing east, so that the correlator lies between the memories it reads and
# the one it writes.
set captures {}
set correlation {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend captures [$inst getName] }
        fakeram7_256x256 { lappend correlation [$inst getName] }
    }
}
set captures [lsort -dictionary $captures]
if {[llength $captures] != 4 || [llength $correlation] != 1} {
    error "the top needs 4 capture memories and 1 correlation memory"
}
set capture_master [$db findMaster fakeram_256x128]
set capture_width [expr {[$capture_master getWidth] / 1000.0}]
set capture_height [expr {[$capture_master getHeight] / 1000.0}]

set region_east [expr {$branch_x - $top_corridor}]
set pair_x [snap [expr {$region_east - 2 * $capture_width - $macro_channel}] $site_width]
set east_x [expr {$pair_x + ceil(($capture_width + $macro_channel) / $site_width) * $site_width}]
set gap [expr {($die_height - 2 * $core_margin - 2 * $capture_height) / 3}]
set south_y [on_tracks [expr {$core_margin + $gap}] $core_margin $site_height]
set north_y [on_tracks [expr {$die_height - $core_margin - $gap - $capture_height}] $core_margin $site_height]
foreach {west east} $captures y [list $north_y $south_y] {
    place_macro -macro_name $west -location [list $pair_x $y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
}
set column_x [snap $top_port_strip $site_width]
set correlation_y [on_tracks [expr {$core_margin + 4.0}] $core_margin $site_height]
place_macro -macro_name $correlation -location [list $column_x $correlation_y] -orientation MY -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# OBSERVATION RECEIVERS
# Each receiver stays in the east strip beside its link's channel, where its clock and data
# enter: capture flops, FIFO entries, reset synchronisers and the core-side reader. Left to the
# placer, the reader's read index and sample register went west while the read mux stayed by
# the entries, and the path crossed the die twice (-115 ps at global route on a 432 um die).
set strip_x0 [expr {$die_width - $top_east_strip}]
set strip_x1 [expr {$die_width - $core_margin}]
foreach link {0 1} {
    set middle [expr {[lindex $branch_y [expr {2 * $link}]] - $top_partition_channel / 2}]
    set region [odb::dbRegion_create $block receiver$link]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round(($middle - $receiver_span / 2) * $dbu)}] \
        [expr {round($strip_x1 * $dbu)}] [expr {round(($middle + $receiver_span / 2) * $dbu)}]
    set group [odb::dbGroup_create $region receiver$link]
    foreach inst [$block getInsts] {
        foreach part {u_writer u_reader u_reset_sync u_soft_reset_sync} {
            if {[string match "u_receiver$link.$part.*" [$inst getName]]} { $group addInst $inst }
        }
    }
}

# PINS
# East: each DAC lane level with its partition's east pins, and each observation link beside
# the channel between the two partitions of one antenna.
set east_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach mterm [$branch_master getMTerms] {
        set name [$mterm getName]
        if {![string match dac_* $name] && $name ne "tx_fclk"} continue
        set top_name [string map [list dac_ dac${lane}_ tx_fclk tx_fclk$lane] $name]
        set box [$mterm getBBox]
        set y [expr {[lindex $branch_y $lane] + ([$box yMin] + [$box yMax]) / 2000.0}]
        place_pin -pin_name $top_name -layer $top_pin_layer_h -location [list $die_width $y] -force_to_die_boundary
        lappend east_pins $top_name
    }
}
foreach link {0 1} {
    set upper [lindex $branch_y [expr {2 * $link}]]
    set middle [expr {$upper - $top_partition_channel / 2}]
    set ports [ports_matching [list fb_clk$link obs${link}_valid obs${link}_data*]]
    set span [expr {0.6 * [llength $ports]}]
    place_edge_pins $ports east $top_pin_layer_h [expr {$middle + $span / 2}] [expr {$middle - $span / 2}]
    lappend east_pins {*}$ports
}

# West: antenna 0 above antenna 1, in the order of the branches they feed.
set west_pins [ports_matching {ant0_tvalid ant0_tready ant0_tdata* frame_sync ant1_tvalid ant1_tready ant1_tdata*}]
place_edge_pins $west_pins west $top_pin_layer_h [expr {$die_height - 20.0}] 20.0

# North, east end: the scan ports of the feedback clock chains, whose flops stand in the east
# strip below.
set feedback_scan {scan_in[11] scan_out[11] scan_in[12] scan_out[12]}
place_edge_pins $feedback_scan north $top_pin_layer_v [expr {$die_width - 9.0}] [expr {$die_width - 3.0}]

# North: AHB, then scan, clock and reset nearest the partitions, whose chains cross the die.
set north_pins [ports_matching {hclk hresetn hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata* hrdata* hreadyout hresp irq scan_en scan_mode scan_in* scan_out* rst_n core_clk} $feedback_scan]
set placed [concat $east_pins $west_pins $north_pins $feedback_scan]
lappend north_pins {*}[ports_matching {*} $placed]
place_edge_pins $north_pins north $top_pin_layer_v 10.0 [expr {$branch_x - 5.0}]

# SPARE CELL PLACES
# Candidates on a grid of an eighth of the reach over the whole core. Only those that bring
# registers within reach are kept (spares.tcl): the top's own logic covers about an eighth of
# its region, and a grid over all of it left five groups in the north-west serving none. The
# strip's rows that hold the DAC port buffers and each link's capture flops, which stand in
# the rows of their pins (cts_dpd_top.tcl), are kept out with 2 um to spare, so that no group
# takes a place there and no capture flop is pushed away from its pin.
set spare_keepouts {}
proc pin_span {block names} {
    set low ""
    set high ""
    foreach name $names {
        set box [[$block findBTerm $name] getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    list $low $high
}
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [pin_span $block [ports_matching [list dac${lane}_* tx_fclk$lane]]] low high
    lappend spare_keepouts [list $strip_x0 [expr {$low / double($dbu) - 2.0}] $die_width [expr {$high / double($dbu) + 2.0}]]
}
foreach link {0 1} {
    lassign [pin_span $block [ports_matching [list fb_clk$link obs${link}_valid obs${link}_data*]]] low high
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] < round($strip_x0 * $dbu)} continue
        foreach name [ports_matching [list obs${link}_valid obs${link}_data*]] {
            set pin [[$block findBTerm $name] getBBox]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    lappend spare_keepouts [list $strip_x0 [expr {$low / double($dbu) - 2.0}] $die_width [expr {$high / double($dbu) + 2.0}]]
}
set spare_places {}
set step [expr {$spare_reach / 8.0}]
for {set y [expr {$core_margin + $step / 2}]} {$y < $die_height - $core_margin} {set y [expr {$y + $step}]} {
    for {set x [expr {$core_margin + $step / 2}]} {$x < $die_width - $core_margin} {set x [expr {$x + $step}]} {
        lappend spare_places [list $x $y]
    }
}
