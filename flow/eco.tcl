# Procedures of the metal-only ECO stage, sourced after the released routed database is read.

set eco_nets {}
set eco_touched {}
set eco_taken {}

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

# The flops have QN alone, so every register literal is its inverted value.
proc register_inverted {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco: register $name drives no net" }
    return $net
}

# A net of the released netlist that the plan reuses, held to the driver the plan read it from,
# so that a database other than the release's stops the stage.
proc released_net {name driver} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the released database" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} { return $net }
    }
    error "eco: net $name is not driven by $driver"
}

# SPARE CELLS
# A spare is free while its output is unconnected and every input is on its group's tie net.
proc spare_index {} {
    set index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g(\d+)_(\w+?)_\d+$} [$inst getName] -> group kind]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} continue
            if {[$iterm isOutputSignal] || [[$iterm getNet] getName] ne "spare_g${group}_tie_low"} { set free 0 }
        }
        if {$free} { dict lappend index $kind $inst }
    }
    return $index
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The free spare of a kind nearest (Manhattan) to the centroid of the cells that the new gate
# joins. The choice is printed with its distance.
proc spare_take {role kind anchors} {
    if {![dict exists $::spares $kind] || ![llength [dict get $::spares $kind]]} {
        error "eco: no free spare $kind left for $role"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach anchor $anchors {
        lassign [centre $anchor] ax ay
        set x [expr {$x + $ax / [llength $anchors]}]
        set y [expr {$y + $ay / [llength $anchors]}]
    }
    set best ""
    foreach inst [dict get $::spares $kind] {
        lassign [centre $inst] sx sy
        set distance [expr {(abs($sx - $x) + abs($sy - $y)) / $dbu}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
    $best setDoNotTouch 0
    lappend ::eco_taken $best
    lassign [centre $best] sx sy
    puts [format "eco: %-16s takes %-24s at (%.2f, %.2f), %.1f um from %s" $role [$best getName] \
        [expr {$sx / $dbu}] [expr {$sy / $dbu}] $best_distance [join [lmap a $anchors {$a getName}] ", "]]
    return $best
}

# Moves a pin of a taken spare from its tie net (or a released pin from its net) onto a net.
# Both nets lose their wires and are routed again.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::eco_touched $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::eco_touched $net
}

# A taken spare with its inputs in the order of its pins, and a new net on its output.
proc spare_gate {role kind anchors inputs} {
    set inst [spare_take $role $kind $anchors]
    foreach {pin net} $inputs { rewire $inst $pin $net }
    set output_pin [expr {[string match SDF* $kind] ? "QN" : "Y"}]
    set net [odb::dbNet_create [ord::get_db_block] "eco_$role"]
    [$inst findITerm $output_pin] connect $net
    lappend ::eco_nets $net
    dict set ::eco_cells $role $inst
    return $net
}

proc cell {role} { dict get $::eco_cells $role }

# ROUTING
# Only the new nets and the nets that gained or lost a pin lose their wires and are routed again.
proc eco_route {bottom_layer top_layer report} {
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

# The taken spares and every edited net are dont_touch again, so that no later repair undoes them.
# The taken spares are listed for the pictures and the spare report.
proc eco_hold_edits {} {
    foreach inst $::eco_taken { $inst setDoNotTouch 1 }
    foreach net [concat $::eco_nets $::eco_touched] { $net setDoNotTouch 1 }
    set file [open $::stage_dir/eco_taken.txt w]
    puts $file [join [lsort [lmap inst $::eco_taken {$inst getName}]] \n]
    close $file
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

# Routed length of each net of the change.
proc eco_wires {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::stage_dir/eco_wires.txt w]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
        puts $file [format "%-32s %8.1f um" $name $length]
    }
    close $file
}
