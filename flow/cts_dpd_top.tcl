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

# OBSERVATION CAPTURE FLOPS
# Each link's 34 capture flops stand in the rows of their pins, firm: the rising flop at the
# row's east end and the falling flop west of it. Left to the placer, two of link 0's falling
# flops went 19 um north onto a leaf about 19 ps later at SS and left the capture window 7.5
# ps of hold. Firm cells leave the receiver's group, which the legaliser would check as
# movable ones. Their clock pins leave the feedback clock until its tree stands.
set capture_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^u_receiver([01])\.u_writer\.(rise|fall)_(valid|data\\?\[([0-9]+)\\?\])} [$inst getName] -> link edge bit index]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [expr {$bit eq "valid" ? "obs${link}_valid" : "obs${link}_data\[$index\]"}]
    dict lappend capture_flops "$link $edge" [list $inst $port]
}
foreach link {0 1} {
    foreach edge {rise fall} {
        if {![dict exists $capture_flops "$link $edge"] || [llength [dict get $capture_flops "$link $edge"]] != 17} {
            error "link $link has no 17 capture flops on its $edge edge"
        }
    }
}
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} { lappend fixed_cells [$inst getBBox] }
}
proc east_row_at {block y} {
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$found eq "" || [$box xMax] > [[$found getBBox] xMax]} { set found $row }
    }
    if {$found eq ""} { error "no row at y $y" }
    return $found
}
set capture_cells {}
foreach link {0 1} {
    set by_port {}
    foreach edge {rise fall} {
        foreach entry [dict get $capture_flops "$link $edge"] {
            lassign $entry inst port
            dict lappend by_port $port $inst
        }
    }
    dict for {port flops} $by_port {
        set pin_box [[$block findBTerm $port] getBBox]
        set row [east_row_at $block [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set row_box [$row getBBox]
        set width 0
        foreach inst $flops { incr width [[$inst getMaster] getWidth] }
        set x [$row_box xMax]
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $fixed_cells {
                if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] \
                        && [$box xMin] < $x && [$box xMax] > $x - $width} {
                    set x [$box xMin]
                    set moved 1
                }
            }
        }
        if {$x - $width < [$row_box xMin]} { error "no room for the capture flops of $port in its row" }
        foreach inst $flops {
            set group [$inst getGroup]
            if {$group ne "NULL"} { $group removeInst $inst }
            set x [expr {$x - [[$inst getMaster] getWidth]}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            lappend capture_cells [$inst getName]
        }
    }
}
foreach key [dict keys $capture_flops] {
    foreach entry [dict get $capture_flops $key] { [[lindex $entry 0] findITerm CLK] disconnect }
}
puts "cts: [llength $capture_cells] observation capture flops placed in the rows of their pins"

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

# FEEDBACK ROOTS AT THE PORTS
# The builder stands each feedback root at the middle of its register leaves, 46 to 52 um south
# of the fb_clk pin, while the capture leaves below hang on the root's net beside the pin: the
# capture clock ran that wire out and back, and link 0's capture flops were clocked 132.5 ps
# after the pin at SS, which left 20.0 ps of the capture window's hold (release 4.2). Each root
# moves beside its pin, which is common to every sink of the clock, and stays firm on the
# nearest sites that the capture flops and the DAC pin buffers leave free: left to the
# legaliser, one root went 35 um along the crowded strip.
foreach link {0 1} {
    lassign [move_root_to_port fb_clk$link 1] root distance
    puts [format "cts: root buffer %s moved %.1f um to the fb_clk%d pin" $root $distance $link]
}

# CAPTURE LEAVES
# Each edge's 17 capture flops hang on one leaf of their own, which joins the receiver's region
# and stands among them. The tree's buffers stand outside the region, so its leaves reach the
# capture rows in the region's middle over about 45 um of wire. The capture leaf is fed from
# the net that drives the buffer above the register leaf nearest the flops: fed from the net
# just above that leaf, link 1's flops arrived at about 183 ps at SS, late in the tree's spread
# of 135 to 195 ps, and kept 11.7 ps of capture hold.
foreach link {0 1} {
    set root [[$block findBTerm fb_clk$link] getNet]
    set leaves [register_leaves $root]
    set region_group [$block findGroup receiver$link]
    foreach edge {rise fall} {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach entry [dict get $capture_flops "$link $edge"] {
            set iterm [[lindex $entry 0] findITerm CLK]
            lappend pins $iterm
            lassign [iterm_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / 17}]
        set y [expr {$sum_y / 17}]
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no register leaf of fb_clk$link" }
        set leaf [odb::dbInst_create $block [$db findMaster $capture_leaf_buffer] clock_capture_leaf_${link}_$edge]
        set net [odb::dbNet_create $block clock_capture_${link}_$edge]
        $net setSigType CLOCK
        set parent [[$best findITerm A] getNet]
        set upper [net_driver $parent]
        if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} { set parent [[$upper findITerm A] getNet] }
        [$leaf findITerm A] connect $parent
        [$leaf findITerm Y] connect $net
        foreach iterm $pins { $iterm connect $net }
        if {$region_group ne "NULL"} { $region_group addInst $leaf }
        $leaf setLocation [expr {$x - [[$leaf getMaster] getWidth]}] [expr {$y - 135}]
        $leaf setPlacementStatus PLACED
        lappend capture_cells [$leaf getName]
        set_dont_touch [get_nets [$net getName]]
        puts "cts: capture flops of link $link, $edge edge, on [$leaf getName] under [$parent getName]"
    }
}
set_dont_touch [get_cells $capture_cells]
