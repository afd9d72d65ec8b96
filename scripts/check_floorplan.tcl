# Usage: openroad -exit scripts/check_floorplan.tcl with LEVEL and DEF in the environment
# (and TECH_LEF, CELL_LEFS, MACRO_LEFS as for the flow). Holds a placed level to the floorplan and
# scan targets of the flow's settings and the specification's limits. Ends with 1 on any miss.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc um {value} { upvar units units; expr {double($value) / $units} }
proc verdict {name ok detail} {
    upvar failures failures
    puts [format "%-20s %s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { lappend failures $name }
}

# LIMITS: the routing layers that the specification allows this level
set limits [open [file join [file dirname [info script]] .. signoff $level.limits.toml]]
regexp {top_layer *= *"(M\d)"} [read $limits] -> top_layer
close $limits
proc layer_number {name} { string range $name 1 end }

# UTILIZATION: cells, taps and macros over the core, against the level's target
set area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst } else { incr cells }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "dpd_branch"} {
    set target [expr {100.0 * $branch_utilization}]
    verdict utilization [expr {$utilization <= $target + 3.0 && $utilization >= $target - 12.0}] \
        [format "%.1f%% against %.0f%% (%d cells)" $utilization $target $cells]
} else {
    verdict utilization [expr {$utilization <= 70.0 && $cells > 0}] [format "%.1f%% (%d cells)" $utilization $cells]
}

# MACROS: fixed, and each pin edge facing a free channel
# The SRAMs' signal pins are on their west edge in R0; MY turns them east.
proc pin_side {inst} {
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] eq "dpd_branch"} { return none }
    switch $orient { R0 - MX { return west } MY - R180 { return east } default { return other } }
}
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    set side [pin_side $inst]
    if {$side eq "other"} { lappend faults "$name stands [$inst getOrient]"; continue }
    if {$side eq "none"} {
        if {[$inst getOrient] ne "R0"} { lappend faults "$name stands [$inst getOrient], not R0" }
        continue
    }
    # The channel in front of the pins, as wide as the target, must hold no other macro.
    set reach [expr {round($macro_channel_min * $units) - 1}]
    if {$side eq "west"} {
        set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} { lappend faults "$name has its pins on the core's edge" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $fx1 && $fx0 < [$obox xMax] && [$obox yMin] < $fy1 && $fy0 < [$obox yMax]} {
            lappend faults "$name's pin edge faces [$other getName] closer than $macro_channel_min um"
        }
    }
}
verdict macros [expr {[llength $faults] == 0}] "[llength $macros] macros [join $faults {; }]"

# KEEP-OUTS: no cell within the halo of a table or memory macro
set intruders 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dpd_branch"} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units) - 1}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cbox xMax] &&
            [$cbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cbox yMax]} { incr intruders }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo of $macro_halo um"

# PINS: side of each port by its interface, and layers no higher than the level's top layer
proc pin_edge {term} {
    upvar die die
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape xMin] <= [$die xMin]} { return [list west $layer [$shape yMin]] }
            if {[$shape xMax] >= [$die xMax]} { return [list east $layer [$shape yMin]] }
            if {[$shape yMax] >= [$die yMax]} { return [list north $layer [$shape xMin]] }
            if {[$shape yMin] <= [$die yMin]} { return [list south $layer [$shape xMin]] }
            return [list inside $layer 0]
        }
    }
    return [list none none 0]
}
proc expected_edge {level name} {
    if {$level eq "dpd_branch"} {
        if {$name eq "core_clk"} { return north }
        if {[string match dac_* $name] || $name eq "tx_fclk"} { return east }
        return west
    }
    if {[regexp {^(ant\d_|frame_sync)} $name]} { return west }
    if {[regexp {^(dac\d_|tx_fclk|obs\d_|fb_clk)} $name]} { return east }
    return north
}
set faults {}
set ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$level eq "dpd_branch" && $layer ne $top_layer} { lappend faults "[$term getName] on $layer" }
            }
        }
        continue
    }
    incr ports
    lassign [pin_edge $term] edge layer along
    set want [expected_edge $level [$term getName]]
    if {$edge ne $want} { lappend faults "[$term getName] on $edge, not $want" }
    if {$layer ne "none" && [layer_number $layer] > [layer_number $top_layer]} { lappend faults "[$term getName] on $layer" }
    if {$level eq "dpd_branch" && [$term getName] eq "core_clk"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        if {abs($along - $middle) > 0.05 * [$die dx]} { lappend faults "core_clk [format %.1f [um [expr {$along - $middle}]]] um from the middle of the north edge" }
    }
}
verdict pins [expr {[llength $faults] == 0}] "$ports signal ports [join [lrange $faults 0 9] {; }]"

# PARTITION STRIPS AT THE TOP: four in R0 along the east edge, branch 0 northmost
if {$level eq "dpd_top"} {
    set faults {}
    set by_name {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "dpd_branch"} { dict set by_name [$inst getName] $inst }
    }
    set strips [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
    if {[llength $strips] != 4} { lappend faults "[llength $strips] partitions" }
    set previous ""
    foreach strip $strips {
        set box [$strip getBBox]
        set east_gap [um [expr {[$die xMax] - [$box xMax]}]]
        if {$east_gap > $top_east_strip + 0.5} { lappend faults "[$strip getName] leaves $east_gap um to the east edge" }
        if {$previous ne ""} {
            set channel [um [expr {[$previous yMin] - [$box yMax]}]]
            if {$channel < 0 || $channel > 12.0} { lappend faults "channel of $channel um above [$strip getName]" }
        }
        set previous $box
    }
    verdict partitions [expr {[llength $faults] == 0}] "[llength $strips] strips [join $faults {; }]"
}

# ROUTING LAYERS of the flow's settings against the limits
lassign [split $signal_layers($level) -] low high
verdict layers [expr {[layer_number $high] <= [layer_number $top_layer]}] "signals $signal_layers($level), limit $top_layer"

# SCAN CHAINS: from each scan input through SI and QN to its scan output, one clock a chain
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(ICG|BUF|CKINV|INV|HB)} $master]} break
        set input CLK
        if {![string match ICG* $master]} { set input A }
        set net [[$driver findITerm $input] getNet]
    }
    return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}
# The next scan input behind a net, through port and repair buffers: {flop INSTANCE},
# {partition NET} for a partition's scan_out net, or {} at the end of the chain.
proc next_on_chain {net} {
    set waiting [list $net]
    for {set depth 0} {$depth < 64 && [llength $waiting]} {incr depth} {
        set further {}
        foreach net $waiting {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return [list flop $inst] }
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> inner] && [[$inst getMaster] isBlock]} {
                    return [list partition [[$inst findITerm "scan_out\[$inner\]"] getNet]]
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set waiting $further
    }
    return {}
}
# True if the net reaches the port, directly or through buffers.
proc reaches_port {net term} {
    set waiting [list $net]
    for {set depth 0} {$depth < 64 && [llength $waiting]} {incr depth} {
        set further {}
        foreach net $waiting {
            if {$net eq [$term getNet]} { return 1 }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set waiting $further
    }
    return 0
}
set faults {}
set chained 0
set flops 0
set spare_flops 0
# Spare flops (spare_*) stay off the chains, so that a metal-only change can take one.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr flops }
}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
    set net [$term getNet]
    set clocks {}
    set length 0
    set seen_rising 0
    set last ""
    while {$net ne "NULL" && $length <= $flops} {
        lassign [next_on_chain $net] kind next
        # A partition's own chain passes from its scan input pin to its scan output pin.
        if {$kind eq "partition"} {
            set net $next
            dict set clocks partition 1
            continue
        }
        if {$kind eq ""} break
        incr length
        if {[string match spare_* [$next getName]]} { lappend faults "chain $index takes spare flop [$next getName]" }
        set rising [string match SDFH* [[$next getMaster] getName]]
        if {!$rising && $seen_rising} { lappend faults "chain $index: falling-edge [$next getName] after a rising-edge flop" }
        set seen_rising [expr {$seen_rising || $rising}]
        dict set clocks [clock_root $next] 1
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    if {$length == 0 && ![dict exists $clocks partition]} { lappend faults "chain $index has no flop" }
    if {[dict size $clocks] > 1} { lappend faults "chain $index mixes clocks [dict keys $clocks]" }
    if {$last ne "" && [string match *first_stage* [$last getName]]} { lappend faults "chain $index ends on [$last getName]" }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {($length > 0 || [dict exists $clocks partition]) && ($out eq "NULL" || ![reaches_port $net $out])} { lappend faults "chain $index does not reach scan_out\[$index\]" }
}
verdict scan_chains [expr {[llength $faults] == 0 && $chained == $flops}] \
    "$chained of $flops scan flops on chains, $spare_flops spare flops off them [join [lrange $faults 0 5] {; }]"

if {[llength $failures]} {
    puts "check_floorplan: $level failed: [join $failures { }]"
    exit 1
}
puts "check_floorplan: $level passed"
