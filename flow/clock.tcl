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

# Leaf buffers of the register tree: drivers of nets that reach flop clock pins.
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
                incr flops
            }
        }
        if {$driver ne "" && $flops > 0} { lappend leaves $driver }
    }
    return $leaves
}

# Each SRAM's clock pins hang on a buffer of their own, fed from the net above the register
# leaf nearest them, so that the SRAM is clocked with the registers about it.
proc hang_sram_clocks {taken buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set leaves [register_leaves]
    set by_inst {}
    foreach entry $taken {
        lassign $entry iterm net
        dict lappend by_inst [[$iterm getInst] getName] $iterm
    }
    set hung 0
    dict for {name iterms} $by_inst {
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
        if {$x <= [$box xMin]} { set x [expr {$x - 2000}] } else { set x [expr {$x + 2000}] }
        $buffer setLocation $x [expr {$y - 300}]
        $buffer setPlacementStatus PLACED
        incr hung
    }
    return $hung
}
