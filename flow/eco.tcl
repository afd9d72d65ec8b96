# Procedures of the ECO stage, sourced after the released routed database is read.

set eco_flavour _ASAP7_75t_L
set eco_window 1.0
set eco_cells {}
set eco_nets {}
set eco_touched {}

# REGISTERS BY RTL NAME
# Synthesis appends the flop's kind after a dollar sign, so the index cuts it off, as well as the
# escapes of the brackets.
proc register_index {} {
    set index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set cut [string first {$} $name]
        if {$cut > 0} { dict set index [string range $name 0 [expr {$cut - 1}]] $inst }
    }
    return $index
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the released database" }
    return [dict get $::registers $name]
}

# The net that carries a register's value, and whether it carries it inverted (SDFH has QN alone).
proc register_output {name} {
    set inst [register $name]
    foreach {pin inverted} {Q 0 QN 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [list [$iterm getNet] $inverted] }
    }
    error "eco: register $name drives no net"
}

proc data_net {name} {
    set net [[[register $name] findITerm D] getNet]
    if {$net eq "NULL"} { error "eco: register $name has no data net" }
    return $net
}

# NEW GATES
# Inputs connect in the order of the cell's sorted input names (A, B, C or A1, A2, B).
proc eco_gate {master inputs} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master$::eco_flavour]
    if {$cell eq "NULL"} { error "eco: no cell $master$::eco_flavour" }
    set number [llength $::eco_cells]
    set inst [odb::dbInst_create $block $cell "${::eco_prefix}_$number"]
    set output [odb::dbNet_create $block "${::eco_prefix}_net$number"]
    set pins {}
    foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
        if {[$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
    }
    if {[llength $pins] != [llength $inputs]} { error "eco: $master takes [llength $pins] inputs, not [llength $inputs]" }
    foreach pin [lsort $pins] net $inputs {
        [$inst findITerm $pin] connect $net
        if {[string match "${::eco_prefix}_net*" [$net getName]] == 0} { lappend ::eco_touched $net }
    }
    [$inst findITerm $output_pin] connect $output
    lappend ::eco_cells $inst
    lappend ::eco_nets $output
    return $output
}

array set gate_masters {
    AND,2 AND2x2 AND,3 AND3x1 AND,4 AND4x1 AND,5 AND5x1
    OR,2 OR2x2 OR,3 OR3x1 OR,4 OR4x1 OR,5 OR5x1
    NOR,1 INVx1 NOR,2 NOR2x1 NOR,3 NOR3x1
}

# Gates of up to five inputs, taken from the front of the list and their outputs queued at the
# back, until no more than target nets are left.
proc eco_reduce {kind nets target} {
    while {[llength $nets] > $target} {
        set size [expr {min(5, [llength $nets] - $target + 1)}]
        set group [lrange $nets 0 [expr {$size - 1}]]
        set nets [lrange $nets $size end]
        lappend nets [eco_gate $::gate_masters($kind,$size) $group]
    }
    return $nets
}

# A register's next state becomes its released one or'ed with a match of literals: pairs of a net
# and the value at which it matches.
proc eco_set_where {register literals} {
    set ones {}
    set zeros {}
    foreach {net value} $literals {
        if {$value} { lappend ones $net } else { lappend zeros $net }
    }
    set terms $ones
    if {[llength $zeros]} {
        set zeros [eco_reduce OR $zeros 3]
        lappend terms [eco_gate $::gate_masters(NOR,[llength $zeros]) $zeros]
    }
    set terms [eco_reduce AND $terms 2]

    set data [[register $register] findITerm D]
    set released [$data getNet]
    $data disconnect
    if {[llength $terms] == 2} {
        set next [eco_gate AO21x1 [list {*}$terms $released]]
    } else {
        set next [eco_gate OR2x2 [list [lindex $terms 0] $released]]
    }
    $data connect $next
    puts "eco: $register now loads its released next state or a match of [expr {[llength $literals] / 2}] literals"
}

# A literal on a register's value, through whichever output it has.
proc register_literal {name value} {
    lassign [register_output $name] net inverted
    list $net [expr {$value ^ $inverted}]
}

# PLACEMENT
# Each new cell starts on the register it feeds. Fillers within the window around it make room,
# every other cell is locked, and the legaliser moves only the new cells onto free sites.
proc eco_place {anchors window_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($window_um * $dbu)}]
    set spots {}
    foreach {inst anchor} $anchors {
        lassign [$anchor getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spots $x $y
    }
    set removed 0
    foreach filler [$block getInsts] {
        if {![string match FILLER* [[$filler getMaster] getName]]} continue
        lassign [$filler getLocation] fx fy
        foreach {x y} $spots {
            if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
                odb::dbInst_destroy $filler
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fillers removed around [expr {[llength $anchors] / 2}] new cells"

    set new [dict create]
    foreach {inst anchor} $anchors { dict set new [$inst getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    foreach {inst anchor} $anchors {
        lassign [$inst getLocation] x y
        lassign [$anchor getLocation] ax ay
        puts [format "eco: %s %s at (%.3f, %.3f), %.2f um from %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {(abs($x - $ax) + abs($y - $ay)) / double($dbu)}] [$anchor getName]]
    }
}

# ROUTING
# Only the new nets and the nets that gained or lost a pin lose their wires and are routed again.
proc eco_route {bottom_layer top_layer report} {
    set block [ord::get_db_block]
    set nets [lsort -unique [concat $::eco_nets $::eco_touched]]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set names [lsort [lmap net $nets {$net getName}]]
    puts "eco: [llength $names] nets routed again: [join $names { }]"
    return $names
}

# TIMING OF THE CHANGE
# Setup at the slow corner and hold at the fast one, through every net that was routed again.
# The stage fails where the change broke either, since no other repair is made.
proc eco_timing {names} {
    set file [open $::stage_dir/eco_timing.txt w]
    set worst {max {} min {}}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "eco: net $name is not in the timing graph" }
        foreach {delay corner} {max slow min fast} {
            set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
            puts $file [format "%-4s %-5s %8.1f ps  %s  to %s" $delay $corner $slack $name $endpoint]
            if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} { dict set worst $delay $slack }
        }
    }
    close $file
    puts [format "eco: worst setup slack %.1f ps (slow), hold slack %.1f ps (fast), through %d rerouted nets" \
        [dict get $worst max] [dict get $worst min] [llength $names]]
    foreach delay {max min} {
        if {[dict get $worst $delay] < 0} { error "eco: the change misses [expr {$delay eq {max} ? {setup} : {hold}}]" }
    }
}
