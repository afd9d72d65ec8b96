# Ports whose names match the patterns, in pattern order, buses by index from the highest bit.
proc ports_matching {patterns {exclude {}}} {
    set block [ord::get_db_block]
    set names [lmap term [$block getBTerms] { $term getName }]
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach name $names {
            if {[string match $pattern $name] && $name ni $found && $name ni $exclude} {
                lappend matched $name
            }
        }
        lappend found {*}[lsort -dictionary -decreasing $matched]
    }
    return $found
}

# Spreads the ports evenly over one edge between two coordinates along it, first port at `from`.
proc place_edge_pins {ports edge layer from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDefUnits]
    set x0 [expr {double([$die xMin]) / $units}]
    set y0 [expr {double([$die yMin]) / $units}]
    set x1 [expr {double([$die xMax]) / $units}]
    set y1 [expr {double([$die yMax]) / $units}]
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list $x0 $along] }
            east  { set location [list $x1 $along] }
            north { set location [list $along $y1] }
            south { set location [list $along $y0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
