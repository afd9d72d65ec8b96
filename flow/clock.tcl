# CLOCK TREE HELPERS

# Clock pins of SRAMs, taken off the net before the tree is built: {iterm net}.
proc unhang_sram_clocks {masters pins} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend taken [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $taken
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
        set leaves [register_leaves [dict get $roots $name]]
        lassign [iterm_centre [lindex $iterms 0]] x y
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
        set safe [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [odb::dbInst_create $block $master clock_sram_buffer_$safe]
        set net [odb::dbNet_create $block clock_sram_$safe]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms { $iterm connect $net }
        # Beside the pins, on the channel side of the SRAM.
        set inst [[lindex $iterms 0] getInst]
        set box [$inst getBBox]
        set west [expr {$x <= [$box xMin]}]
        if {$west} { set x [expr {$x - 2000}] } else { set x [expr {$x + 2000}] }
        # Where the level asks it, centred on the nearest supply strap pair on the channel side,
        # so that its current reaches the straps without running along the rails.
        if {[dict exists $::sram_buffer_straps $::design]} {
            lassign [dict get $::sram_buffer_straps $::design] first pitch
            set width [$master getWidth]
            set centre [expr {$x + $width / 2}]
            set steps [expr {($centre - $first) / double($pitch)}]
            set steps [expr {$west ? floor($steps) : ceil($steps)}]
            set x [expr {round($first + $steps * $pitch - $width / 2)}]
        }
        $buffer setLocation $x [expr {$y - 300}]
        $buffer setPlacementStatus PLACED
        incr hung
    }
    return $hung
}
