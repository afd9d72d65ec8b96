# CLOCK TREE HELPERS

# Clock pins of SRAMs, taken off the net before the tree is built: {iterm net}. Where an SRAM's
# clock comes from a clock gate that clocks nothing else, the gate's clock pin is taken instead,
# and the SRAM stays on the gated net.
proc unhang_sram_clocks {masters pins} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set gate [sram_clock_gate [$iterm getNet] $masters]
            if {$gate eq "" && [gate_behind_buffer [$iterm getNet]]} {
                error "a buffer stands between a clock gate and [$inst getName]/$pin"
            }
            if {$gate eq ""} {
                lappend taken [list $iterm [$iterm getNet]]
                $iterm disconnect
                continue
            }
            set clock_pin [$gate findITerm CLK]
            if {[$clock_pin getNet] eq "NULL"} continue
            lappend taken [list $clock_pin [$clock_pin getNet]]
            $clock_pin disconnect
            # The wrapper's x1 gate left a 25 fF pin at 200 ps of slew, and repair took the
            # unclocked net for a signal and buffered it.
            $gate swapMaster [[ord::get_db] findMaster $::sram_clock_gate]
            set gated_net [[$gate findITerm GCLK] getNet]
            $gated_net setSigType CLOCK
            $gated_net setDoNotTouch 1
        }
    }
    return $taken
}

# The clock gate that drives an SRAM clock net, if that net clocks SRAMs alone.
proc sram_clock_gate {net masters} {
    set gate ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} {
            set gate [$iterm getInst]
        } elseif {[$master getName] ni $masters} {
            return ""
        }
    }
    return $gate
}

# A repair buffer between a gate and its SRAM would leave the gate driving a dead net once the
# SRAM hangs on a buffer of its own.
proc gate_behind_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} { return 0 }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} { return 0 }
        foreach driver [$input getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} { return 1 }
        }
        return [gate_behind_buffer $input]
    }
    return 0
}

# The SRAM clock pin that a gate clocks.
proc gated_sram_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "clock gate [$gate getName] clocks no SRAM"
}

# Register clock gates whose gated net has more sinks than one leaf takes get the given cell.
proc size_register_clock_gates {limit master} {
    set sized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} continue
        set sinks 0
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} { incr sinks }
        }
        if {$sinks <= $limit} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend sized [$inst getName]
    }
    return $sized
}

# Centre of an instance's pin in dbu.
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the tree below a clock net: buffers that drive flop clock pins, found by
# following buffers down from the net, so that a leaf of another clock, or one behind a clock
# gate, is never taken.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend nets $out
            foreach load [$out getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

# Each SRAM's clock pins hang on a buffer of their own, fed from the net above the register
# leaf nearest them, so that the SRAM is clocked with the registers about it.
proc hang_sram_clocks {taken buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set by_inst {}
    set roots {}
    foreach entry $taken {
        lassign $entry iterm net
        dict lappend by_inst [[$iterm getInst] getName] $iterm
        dict set roots [[$iterm getInst] getName] $net
    }
    set hung 0
    dict for {name iterms} $by_inst {
        # A clock gate takes the buffer's place, beside the pin of the SRAM it clocks.
        set gate ""
        set sram_pin [lindex $iterms 0]
        if {[string match ICG* [[[$sram_pin getInst] getMaster] getName]]} {
            set gate [$sram_pin getInst]
            set sram_pin [gated_sram_pin $gate]
        }
        set leaves [register_leaves [dict get $roots $name]]
        lassign [iterm_centre $sram_pin] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no register leaf for the clock pins of $name" }
        set parent [[$best findITerm A] getNet]
        if {$gate ne ""} {
            [[$gate findITerm GCLK] getNet] setDoNotTouch 0
            set cell_master [$gate getMaster]
            [lindex $iterms 0] connect $parent
            set cell $gate
            set drop 570
        } else {
            set safe [regsub -all {[^A-Za-z0-9_]} $name _]
            set cell [odb::dbInst_create $block $master clock_sram_buffer_$safe]
            set net [odb::dbNet_create $block clock_sram_$safe]
            $net setSigType CLOCK
            [$cell findITerm A] connect $parent
            [$cell findITerm Y] connect $net
            foreach iterm $iterms { $iterm connect $net }
            set cell_master $master
            set drop 300
        }
        # Beside the pins, on the channel side of the SRAM.
        set inst [$sram_pin getInst]
        set box [$inst getBBox]
        set west [expr {$x <= [$box xMin]}]
        if {$west} { set x [expr {$x - 2000}] } else { set x [expr {$x + 2000}] }
        # Where the level asks it, centred on the nearest supply strap pair on the channel side,
        # so that its current reaches the straps without running along the rails.
        if {[dict exists $::sram_buffer_straps $::design]} {
            lassign [dict get $::sram_buffer_straps $::design] first pitch
            set width [$cell_master getWidth]
            set centre [expr {$x + $width / 2}]
            set steps [expr {($centre - $first) / double($pitch)}]
            set steps [expr {$west ? floor($steps) : ceil($steps)}]
            set x [expr {round($first + $steps * $pitch - $width / 2)}]
        }
        $cell setLocation $x [expr {$y - $drop}]
        $cell setPlacementStatus PLACED
        incr hung
    }
    return $hung
}

# Moves a cell's clock input up the tree by a number of buffer levels: each step takes the net
# that feeds the buffer driving its present net. Returns the new net's driver and its distance
# in um (Manhattan) from the cell.
proc lift_clock_input {inst levels} {
    set iterm [$inst findITerm A]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set level 0} {$level < $levels} {incr level} {
        set net [$iterm getNet]
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[$inst getName]: no tree buffer drives [$net getName] ($level of $levels levels up)"
        }
        set up [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $up
    }
    $inst setDoNotTouch $kept
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [$driver getName] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
}

# The blocks' clock pins hang on a feed of their own from the clock port, built before the tree:
# a leaf buffer at each block's west edge level with its pin, and above the leaves one buffer at the centre of each group of
# up to fanout inputs (grouped by height), up to a single buffer on the port's net. Every pin
# sees cells of one kind and wires of about the same length, and the tree builder, which counts
# the time behind the design's own buffers, balances the registers against the feed and the
# blocks' insertion delay. Returns the feed's buffers, the leaves first.
proc build_partition_feed {port fanout leaf_master node_master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm $port]
        if {$pin eq "NULL" || [$pin getNet] ne $port_net} continue
        $pin disconnect
        lappend pins $pin
    }
    if {![llength $pins]} { error "no block's clock pin on $port" }
    set inputs [lsort -command {apply {{a b} {
        expr {[lindex [iterm_centre $a] 1] - [lindex [iterm_centre $b] 1]}
    }}} $pins]
    set feed {}
    set groups [lmap pin $inputs { list $pin }]
    set names [lmap pin $inputs { [$pin getInst] getName }]
    set depth 0
    while {1} {
        set inputs {}
        set index 0
        foreach group $groups {
            set name [expr {$depth == 0 ? "clock_partition_leaf_[lindex $names $index]" : "clock_partition_feed_${depth}_$index"}]
            set inst [feed_buffer $group [expr {$depth == 0 ? $leaf_master : $node_master}] $name]
            if {$depth == 0} {
                # The pin lies on the block's edge, over it; placed there the legaliser put a
                # leaf east or west of the block, by room, and an east leaf came 68 ps late.
                set edge [[[[lindex $group 0] getInst] getBBox] xMin]
                lassign [$inst getLocation] x y
                $inst setLocation [expr {min($x, $edge - [[$inst getMaster] getWidth])}] $y
            }
            lappend feed [$inst getName]
            lappend inputs [$inst findITerm A]
            incr index
        }
        if {[llength $inputs] == 1} break
        set groups {}
        for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
            lappend groups [lrange $inputs $first [expr {$first + $fanout - 1}]]
        }
        incr depth
    }
    [lindex $inputs 0] connect $port_net
    return $feed
}

# A buffer of the partitions' feed at the centre of the pins it drives, which it takes onto a
# net of its own.
proc feed_buffer {pins master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [iterm_centre $pin] x y
        incr sum_x $x
        incr sum_y $y
        $pin connect $net
    }
    set count [llength $pins]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth]}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The site in the rows nearest (x, y), in database units, where a cell of the master stands
# clear of fixed and firm cells (Manhattan). Returns {x y orient}.
proc nearest_clear_site {master x y} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} { lappend boxes [$inst getBBox] }
    }
    set rows [lmap row [$block getRows] { list [expr {abs([[$row getBBox] yMin] - $y)}] $row }]
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach cell $boxes {
            if {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} { lappend taken [list [$cell xMin] [$cell xMax]] }
        }
        set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set candidates [list [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]]
        foreach span $taken {
            lappend candidates [expr {[$box xMin] + (([lindex $span 0] - $width - [$box xMin]) / $site) * $site}]
            lappend candidates [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site - 1) / $site) * $site}]
        }
        foreach cx $candidates {
            if {$cx < [$box xMin] || $cx + $width > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {[lindex $span 0] < $cx + $width && [lindex $span 1] > $cx} { set clear 0; break }
            }
            if {!$clear} continue
            set cost [expr {$dy + abs($cx - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx [$box yMin] [$row getOrient]] }
        }
    }
    if {$best eq ""} { error "no clear site for [$master getName] near ($x, $y)" }
    lrange $best 1 end
}

# The buffer that a clock port drives moves beside the port's pin, inside the core. Returns
# its name and how far it moved in um. With firm, it takes the nearest sites clear of fixed and
# firm cells and stays there, so that the legaliser can't push it out of a crowded corner.
proc move_root_to_port {port {firm 0}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set roots {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend roots [$iterm getInst] }
    }
    if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
        error "$port does not drive one root buffer"
    }
    set root [lindex $roots 0]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set master [$root getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    lassign [$root getLocation] old_x old_y
    if {$firm} {
        lassign [nearest_clear_site $master $x $y] x y orient
        $root setOrient $orient
        $root setLocation $x $y
        $root setPlacementStatus FIRM
    } else {
        $root setLocation $x $y
    }
    list [$root getName] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
}

# Buffers of a clock's tree within the given distance (um) of a row's end move that far into the
# row, or to its middle where the row is shorter than twice that. A row's rails are fed by the
# straps that cross them, so a cell between a row's end and the first strap is fed from one side
# alone. The partitions' feed node moves too; its leaves, which stand at the partitions' edge on
# purpose, and cells under dont_touch stay. Returns the names of the cells moved.
proc clear_row_ends {clock clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round($clearance * $dbu)}]
    set rows {}
    foreach row [$block getRows] { dict lappend rows [[$row getBBox] yMin] $row }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_*_$clock $name] && ![string match clock_partition_feed_* $name]} continue
        if {[$inst isDoNotTouch] || [$inst isFixed]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach row [dict get $rows [$box yMin]] {
            set span [$row getBBox]
            if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} continue
            set site [[$row getSite] getWidth]
            set x [$box xMin]
            if {[$span xMax] - [$span xMin] < 2 * $gap + [$box dx]} {
                set x [expr {([$span xMin] + [$span xMax] - [$box dx]) / 2}]
            } elseif {[$box xMin] - [$span xMin] < $gap} {
                set x [expr {[$span xMin] + $gap}]
            } elseif {[$span xMax] - [$box xMax] < $gap} {
                set x [expr {[$span xMax] - $gap - [$box dx]}]
            }
            if {$x != [$box xMin]} {
                set x [expr {[$span xMin] + (($x - [$span xMin] + $site - 1) / $site) * $site}]
                lassign [$inst getLocation] - y
                $inst setLocation $x $y
                lappend moved $name
            }
            break
        }
    }
    return $moved
}

