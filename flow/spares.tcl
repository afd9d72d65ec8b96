# SPARE CELLS
# Groups of unused cells for a later change in the metal layers alone (specification,
# Floorplan, Spare cells). Each level's floorplan script gives the places it wants; a group
# goes to the free sites nearest each place, in two rows of the core, and is fixed there
# before global placement, so that no later step moves it. Every input is tied through the
# group's tie-low cell, outputs stay unconnected, and the flop's clock pin is on the core
# clock's root net, so that the tree builder takes it as a sink like any other register.

# Free site spans of each row, as {row {x0 x1} ...} in database units: rows less what fixed
# cells, macros with their halo, placement blockages and the keep-out boxes cover.
proc spare_free_spans {keepouts halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set covers {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend covers [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $keepouts {
        lappend covers [lmap value $box { expr {round($value * $dbu)} }]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach cover $covers {
            lassign $cover x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            set cut {}
            foreach span $free {
                lassign $span a b
                if {$x1 <= $a || $x0 >= $b} { lappend cut $span; continue }
                if {$x0 > $a} { lappend cut [list $a $x0] }
                if {$x1 < $b} { lappend cut [list $x1 $b] }
            }
            set free $cut
        }
        dict set spans $row $free
    }
    return $spans
}

# The group's cells, each a master name, in the order they stand along their rows.
proc spare_masters {} {
    set masters {}
    foreach {cell count} $::spare_group {
        for {set n 0} {$n < $count} {incr n} { lappend masters $cell$::spare_flavour }
    }
    return $masters
}

# Places one group with its centre nearest (x, y) in um: the cells split over two rows that
# touch, each half on free sites of its row. The sites taken leave the free spans. Returns
# the group's centre in um.
proc spare_place_group {index x y spans_name} {
    upvar $spans_name spans
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set masters [lmap name [spare_masters] { $db findMaster $name }]
    if {[lsearch $masters NULL] >= 0} { error "spares: a master of the group is missing from the libraries" }
    set half [expr {([llength $masters] + 1) / 2}]
    set parts [list [lrange $masters 0 [expr {$half - 1}]] [lrange $masters $half end]]
    set widths [lmap part $parts { tcl::mathop::+ {*}[lmap m $part { $m getWidth }] }]
    set site [[[lindex [dict keys $spans] 0] getSite] getWidth]
    set want_x [expr {round($x * $dbu)}]
    set want_y [expr {round($y * $dbu)}]

    # Rows by their lower edge, so that a row and the one above it are found together.
    set rows_at {}
    foreach row [dict keys $spans] { dict lappend rows_at [[$row getBBox] yMin] $row }

    # Every pair of touching rows offers, in each span that both leave free for the wider
    # half, the sites nearest the place.
    set need [tcl::mathfunc::max {*}$widths]
    set candidates {}
    dict for {row free} $spans {
        set box [$row getBBox]
        set above_y [$box yMax]
        if {![dict exists $rows_at $above_y]} continue
        foreach above [dict get $rows_at $above_y] {
            foreach span $free {
                foreach other [dict get $spans $above] {
                    set a [expr {max([lindex $span 0], [lindex $other 0])}]
                    set b [expr {min([lindex $span 1], [lindex $other 1])}]
                    set origin [$box xMin]
                    set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
                    if {$b - $a < $need} continue
                    set start [expr {min(max($want_x - $need / 2, $a), $b - $need)}]
                    set start [expr {$origin + (($start - $origin) / $site) * $site}]
                    if {$start < $a} { incr start $site }
                    if {$start + $need > $b} continue
                    set cost [expr {abs($start + $need / 2 - $want_x) + abs($above_y - $want_y)}]
                    lappend candidates [list $cost $row $above $start]
                }
            }
        }
    }
    if {![llength $candidates]} { error "spares: no free place for group $index near ($x, $y)" }

    # A place that a macro or keep-out covers moves to the nearest free sites, within the reach,
    # where no group stands within half the reach already; where there are none, it is left out.
    set chosen ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost row above start
        if {$cost > $::spare_reach * $dbu} break
        set centre_x [expr {($start + $need / 2.0) / $dbu}]
        set centre_y [expr {[[$above getBBox] yMin] / double($dbu)}]
        set near 0
        foreach placed $::spare_centres {
            lassign $placed other_x other_y
            if {abs($other_x - $centre_x) + abs($other_y - $centre_y) < $::spare_reach / 2.0} { set near 1 }
        }
        if {!$near} { set chosen $candidate; break }
    }
    if {$chosen eq ""} { return "" }
    lassign $chosen cost row above start

    set tie_low ""
    set loads {}
    set cells {}
    foreach part $parts place_row [list $row $above] {
        set cell_x $start
        foreach master $part {
            set kind [string map [list $::spare_flavour ""] [$master getName]]
            set name [format "spare_g%02d_%s_%d" $index $kind [llength $cells]]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$place_row getOrient]
            $inst setLocation $cell_x [[$place_row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            lappend cells $inst
            if {[string match TIELO* [$master getName]]} { set tie_low $inst }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                lappend loads [$inst findITerm [$mterm getName]]
            }
        }
        # The sites taken leave the row's free spans.
        set taken_end $cell_x
        set kept {}
        foreach span [dict get $spans $place_row] {
            lassign $span a b
            if {$taken_end <= $a || $start >= $b} { lappend kept $span; continue }
            if {$start > $a} { lappend kept [list $a $start] }
            if {$taken_end < $b} { lappend kept [list $taken_end $b] }
        }
        dict set spans $place_row $kept
    }
    if {$tie_low eq ""} { error "spares: the group has no tie-low cell" }

    # Inputs: the tie-low net, but for a flop's clock pin, which joins the core clock.
    set tie_net [odb::dbNet_create $block [format "spare_g%02d_tie_low" $index]]
    [$tie_low findITerm L] connect $tie_net
    foreach iterm $loads {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $::spare_clock_net
        } else {
            $iterm connect $tie_net
        }
    }
    lappend ::spare_centres [list $centre_x $centre_y]
    return [list $centre_x $centre_y [llength $cells]]
}

# Places a group at each of the given places {x y} in um, nearest free sites first, and fixes
# the spares against later steps: no repair resizes, buffers or removes them. A level with a
# register margin in the settings gives candidate places instead, of which those that serve
# registers are kept (spare_register_places).
proc place_spare_groups {places keepouts clock_port} {
    set block [ord::get_db_block]
    set ::spare_clock_net [[$block findBTerm $clock_port] getNet]
    set spans [spare_free_spans $keepouts $::macro_halo]
    set ::spare_centres {}
    set index 0
    set total 0
    # By registers, a second round places the groups that registers need once the placer sees
    # the first round's groups, which move them by up to 20 um.
    set by_registers [info exists ::spare_register_margin($::design)]
    set candidates $places
    for {set round 0} {$round < ($by_registers ? 2 : 1)} {incr round} {
        if {$by_registers} {
            set places [spare_register_places $candidates $spans [spare_register_points] \
                $::spare_register_margin($::design) $::spare_centres]
        }
        foreach place $places {
            lassign $place x y
            set placed [spare_place_group $index $x $y spans]
            if {$placed eq ""} {
                puts [format "spares: none at (%.1f, %.1f) um, which a group nearby serves" $x $y]
                continue
            }
            lassign $placed centre_x centre_y count
            puts [format "spares: group %02d at (%.1f, %.1f) um, asked (%.1f, %.1f), %d cells" \
                $index $centre_x $centre_y $x $y $count]
            incr index
            incr total $count
        }
    }
    set logic {}
    set ties {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        # Flops stay free of dont_touch, which would stop the tree builder from taking them.
        if {![string match SDF* [[$inst getMaster] getName]]} { lappend logic $name }
    }
    foreach net [$block getNets] {
        if {[string match spare_g*_tie_low [$net getName]]} { lappend ties [$net getName] }
    }
    if {[llength $logic]} { set_dont_touch [get_cells $logic] }
    if {[llength $ties]} { set_dont_touch [get_nets $ties] }
    puts "spares: $index groups, $total cells"
    return $index
}

# Places of a grid over a box in um whose every point lies within `reach` um (Manhattan) of a
# place: rows at most `reach` apart, and columns as far apart as the reach leaves after the rows.
proc spare_grid {x0 y0 x1 y1 reach} {
    set rows [expr {int(ceil(($y1 - $y0) / double($reach)))}]
    set half_y [expr {($y1 - $y0) / (2.0 * $rows)}]
    set half_x [expr {$reach - $half_y}]
    if {$half_x <= 0} { error "spares: $rows rows leave no reach across" }
    set columns [expr {int(ceil(($x1 - $x0) / (2.0 * $half_x)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set places {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend places [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
    return $places
}

# REGISTERS
# Centres in um of the level's registers after a global and a detailed placement of the netlist
# as it stands, which are undone afterwards, so that the placement stage starts as before. The
# global placement is the placement stage's own: without timing, the west port and transport
# registers and the capture read registers stood up to 29 um beyond the reach of the groups
# chosen on it once the placement stage had placed them.
proc spare_register_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set saved {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
        lappend saved [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    }
    set_routing_layers -signal $::signal_layers($::design) -clock $::clock_layers($::design)
    set_dont_use $::env(DONT_USE)
    unset_dont_use {SDF*}
    global_placement -timing_driven -keep_resize_below_overflow 0 -density $::place_density($::design)
    detailed_placement
    set points {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
            [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
    }
    foreach entry $saved {
        lassign $entry inst status location
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    puts "spares: [llength $points] registers placed for the choice of places, placement undone"
    return $points
}

# The fewest candidate places that bring every register within the reach less `margin` of a
# group, those already placed included, chosen greedily by the registers each adds, then by all
# registers within reach. A candidate counts only where a whole group fits on free sites at it,
# and none stands within half the reach of one chosen or placed before, so that each group is
# placed where it was chosen. The margin allows for registers that the placement stage puts
# elsewhere.
proc spare_register_places {candidates spans points margin placed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach $::spare_reach
    set cover [expr {$reach - $margin}]

    # Free spans by row height, and the width of the group's wider half.
    set free_at {}
    set height 0
    dict for {row free} $spans {
        set box [$row getBBox]
        set height [$box dy]
        foreach span $free { dict lappend free_at [$box yMin] $span }
    }
    set widths [lmap master [spare_masters] { [[ord::get_db] findMaster $master] getWidth }]
    set half [expr {([llength $widths] + 1) / 2}]
    set need [expr {max([tcl::mathop::+ {*}[lrange $widths 0 [expr {$half - 1}]]], \
        [tcl::mathop::+ {*}[lrange $widths $half end]])}]
    set core [$block getCoreArea]
    set step [expr {round($::spare_reach / 8.0 * $dbu)}]
    set usable {}
    foreach place $candidates {
        lassign $place x y
        set boundary [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / double($height)) * $height}]
        set want [expr {round($x * $dbu)}]
        set below [expr {[dict exists $free_at [expr {$boundary - $height}]] ? [dict get $free_at [expr {$boundary - $height}]] : {}}]
        set above [expr {[dict exists $free_at $boundary] ? [dict get $free_at $boundary] : {}}]
        set best ""
        foreach span $below {
            foreach other $above {
                set a [expr {max([lindex $span 0], [lindex $other 0]) + $height}]
                set b [expr {min([lindex $span 1], [lindex $other 1]) - $height}]
                if {$b - $a < $need} continue
                set centre [expr {min(max($want, $a + $need / 2), $b - $need / 2)}]
                if {abs($centre - $want) <= $step && ($best eq "" || abs($centre - $want) < abs($best - $want))} {
                    set best $centre
                }
            }
        }
        if {$best ne ""} { lappend usable [list [expr {double($best) / $dbu}] [expr {double($boundary) / $dbu}]] }
    }

    # Registers in bins of 2 um, counted at the bin's centre.
    set bin 2.0
    set bins {}
    foreach point $points {
        lassign $point x y
        dict incr bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
    }
    set covered_bins {}
    set density {}
    foreach place $usable {
        lassign $place x y
        set near {}
        set all 0
        dict for {key count} $bins {
            lassign $key i j
            set distance [expr {abs(($i + 0.5) * $bin - $x) + abs(($j + 0.5) * $bin - $y)}]
            if {$distance <= $reach} { incr all $count }
            if {$distance <= $cover} { lappend near $key }
        }
        lappend covered_bins $near
        lappend density $all
    }

    # Greedy choice.
    set open $bins
    set chosen {}
    set excluded [lrepeat [llength $usable] 0]
    foreach centre $placed {
        lassign $centre centre_x centre_y
        dict for {key count} $bins {
            lassign $key i j
            if {abs(($i + 0.5) * $bin - $centre_x) + abs(($j + 0.5) * $bin - $centre_y) <= $cover} { dict unset open $key }
        }
        for {set index 0} {$index < [llength $usable]} {incr index} {
            lassign [lindex $usable $index] x y
            if {abs($x - $centre_x) + abs($y - $centre_y) < $reach / 2.0} { lset excluded $index 1 }
        }
    }
    while {[dict size $open]} {
        set best -1
        set best_gain 0
        set best_density 0
        for {set index 0} {$index < [llength $usable]} {incr index} {
            if {[lindex $excluded $index]} continue
            set gain 0
            foreach key [lindex $covered_bins $index] {
                if {[dict exists $open $key]} { incr gain [dict get $open $key] }
            }
            if {$gain > $best_gain || ($gain == $best_gain && $gain > 0 && [lindex $density $index] > $best_density)} {
                set best $index
                set best_gain $gain
                set best_density [lindex $density $index]
            }
        }
        if {$best < 0} break
        lassign [lindex $usable $best] best_x best_y
        lappend chosen [list $best_x $best_y]
        foreach key [lindex $covered_bins $best] { dict unset open $key }
        for {set index 0} {$index < [llength $usable]} {incr index} {
            lassign [lindex $usable $index] x y
            if {abs($x - $best_x) + abs($y - $best_y) < $reach / 2.0} { lset excluded $index 1 }
        }
        puts [format "spares: place (%.1f, %.1f) um adds %d registers, %d within reach" $best_x $best_y $best_gain $best_density]
    }
    set left [tcl::mathop::+ 0 {*}[dict values $open]]
    dict for {key count} $open {
        lassign $key i j
        puts [format "spares: %d registers at (%.0f, %.0f) um beyond %.1f um of every place" $count \
            [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $cover]
    }
    puts [format "spares: %d places of %d candidates bring %d of %d registers within %.1f um; %d left beyond" \
        [llength $chosen] [llength $usable] [expr {[llength $points] - $left}] [llength $points] $cover $left]
    return $chosen
}

# REACH AFTER THE PLACEMENT THAT COUNTS
# The groups are chosen on a scratch placement, and the placement stage can put a register far
# from where that one had it: once the partitions' views changed, an input register stood at
# (171, 100) um in the scratch placement and at (181, 17) um in the real one, 54 um from the
# nearest group. After the global placement, each register west of `west_limit` um that lies
# beyond the reach less `margin` of every group gets a group at the free sites nearest it; the
# legaliser then moves the movable cells off them. Returns the number of groups added.
proc spare_reach_round {west_limit margin clock_port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set last -1
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g0*(\d+)_} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $index]} {
            lassign [dict get $boxes $index] x0 y0 x1 y1
            dict set boxes $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set last [expr {max($last, $index)}]
    }
    if {$last < 0} { error "spares: no group stands before the reach round" }
    set ::spare_centres {}
    dict for {index box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend ::spare_centres [list [expr {($x0 + $x1) / (2.0 * $dbu)}] [expr {($y0 + $y1) / (2.0 * $dbu)}]]
    }
    set ::spare_clock_net [[$block findBTerm $clock_port] getNet]
    set cover [expr {$::spare_reach - $margin}]
    set spans [spare_free_spans {} $::macro_halo]
    set added 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
        if {$x >= $west_limit} continue
        set nearest ""
        foreach centre $::spare_centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest <= $cover} continue
        set index [expr {$last + 1 + $added}]
        set placed [spare_place_group $index $x $y spans]
        if {$placed eq ""} { error [format "spares: no place for a group near %s at (%.1f, %.1f) um" [$inst getName] $x $y] }
        lassign $placed centre_x centre_y count
        puts [format "spares: group %02d at (%.1f, %.1f) um for %s at (%.1f, %.1f) um, %.1f um from the nearest group, %d cells" \
            $index $centre_x $centre_y [$inst getName] $x $y $nearest $count]
        incr added
    }
    set logic {}
    set ties {}
    for {set index [expr {$last + 1}]} {$index <= $last + $added} {incr index} {
        foreach inst [$block getInsts] {
            if {![string match [format "spare_g%02d_*" $index] [$inst getName]]} continue
            if {![string match SDF* [[$inst getMaster] getName]]} { lappend logic [$inst getName] }
        }
        lappend ties [format "spare_g%02d_tie_low" $index]
    }
    if {[llength $logic]} { set_dont_touch [get_cells $logic] }
    if {[llength $ties]} { set_dont_touch [get_nets $ties] }
    puts "spares: $added groups added after the placement"
    return $added
}
