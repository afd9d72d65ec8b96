# DAC LINKS
# Each east pin is one buffer from its partition's pin. All take the same cell and repairs
# leave them alone, so that data and tx_fclk of a lane stay matched through the east strip.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set db [ord::get_db]
set dac_cells {}
set dac_nets {}
set pin_buffers {}
foreach port [get_ports {dac* tx_fclk*}] {
    set port_net [[$block findBTerm [get_name $port]] getNet]
    set buffer [net_driver $port_net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "[get_name $port] is not driven by one buffer"
    }
    set inner [[$buffer findITerm A] getNet]
    set source [net_driver $inner]
    if {$source eq "" || [[$source getMaster] getName] ne "dpd_branch"} {
        error "[get_name $port] is not one buffer from a partition pin"
    }
    $buffer swapMaster [$db findMaster $lane_pin_buffer($design)]
    lappend dac_cells [$buffer getName]
    lappend dac_nets [$port_net getName] [$inner getName]
    foreach iterm [$inner getITerms] {
        if {[$iterm getInst] eq $source} { lappend pin_buffers $buffer $iterm }
    }
}

# Each buffer stands in the row of its partition pin at the first site past the partition's
# halo, firm, so that every lane gate in the partitions drives the same short wire. Placed
# freely, their wires ran 1 to 4 um and the gate loads differed by up to 1.7 fF, which took
# about 11 ps of the east strip's 5 ps share.
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} { dict set taken "[$box yMin] $x" 1 }
}
foreach {buffer pin} $pin_buffers {
    lassign [iterm_centre $pin] pin_x pin_y
    set edge [[[$pin getInst] getBBox] xMax]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMin] >= $edge
                && ($row eq "" || [$box xMin] < [[$row getBBox] xMin])} {
            set row $candidate
        }
    }
    if {$row eq ""} { error "no row beside partition pin [[$pin getMTerm] getName] of [[$pin getInst] getName]" }
    set box [$row getBBox]
    set x [$box xMin]
    set width [[$buffer getMaster] getWidth]
    set free 0
    while {!$free} {
        set free 1
        for {set used 0} {$used < $width} {incr used $site} {
            if {[dict exists $taken "[$box yMin] [expr {$x + $used}]"]} { set free 0 }
        }
        if {!$free} { incr x $site }
    }
    for {set used 0} {$used < $width} {incr used $site} { dict set taken "[$box yMin] [expr {$x + $used}]" 1 }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus FIRM
}
set_dont_touch [get_cells $dac_cells]
set_dont_touch [get_nets $dac_nets]
puts "cts: [llength $dac_cells] DAC pin buffers kept as placed"

# FEEDBACK CLOCK TREES
# An observation input must meet the tester's hold at FF and its capture window at SS, which
# leaves a few ps when its RVT data path and an LVT capture clock slow down unequally between
# the corners. The feedback clocks get trees of RVT buffers, built ahead of the others. Their
# sinks stand in the narrow east strip, where a leaf of 35 sinks spread over 57 um reached
# 66 ps of clock slew at TT (limit 60), and a BUFx8 leaf of 24 sinks within 6 um still 65 ps.
# Their leaves stay short and are built to a tighter slew; smaller leaves had made the tree
# deeper, and an observation input then missed the tester's hold at FF.
set feedback_clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -clk_nets {fb_clk0 fb_clk1} -buf_list $feedback_clock_buffers \
    -root_buf [lindex $feedback_clock_buffers end] -max_skew $clock_max_skew -max_slew $feedback_clock_max_slew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $feedback_leaf_span
set main_clock_nets {core_clk hclk}
