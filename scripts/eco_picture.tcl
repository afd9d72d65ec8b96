read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# ECO CELLS
# The cells that the patterns of ECO_CELLS name are highlighted, and the nets of ECO_NETS if given; the bounding box of those that CLOSE_UP_CELLS
# names (the same, unless given), widened by a margin, is the area of the close-up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set close_pattern [expr {[info exists ::env(CLOSE_UP_CELLS)] ? $::env(CLOSE_UP_CELLS) : $::env(ECO_CELLS)}]
set cells {}
set marked 0
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[matches $::env(ECO_CELLS) [$inst getName]]} { incr marked }
    if {[matches $close_pattern [$inst getName]]} { lappend cells $inst }
}
if {!$marked || ![llength $cells]} { error "eco picture: no cell matches $::env(ECO_CELLS) or $close_pattern" }
set margin [expr {$::env(ECO_MARGIN) * $dbu}]
set x0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
set die [$block getDieArea]
set ::close_up [lmap value [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
    [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]] {
    expr {$value / double($dbu)}
}]
puts "eco picture: $marked cells marked, close-up of [llength $cells] cells, [join $::close_up { }] um"

# The whole level with the ECO cells highlighted, and a close-up of them with the signal and
# clock wires on the layers that IMAGE_LAYERS names.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    foreach layer $::env(IMAGE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach pattern $::env(ECO_CELLS) { select -type Inst -name $pattern -highlight 0 }
    if {[info exists ::env(ECO_NETS)]} {
        foreach pattern $::env(ECO_NETS) { select -type Net -name $pattern -highlight 1 }
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -area $::close_up -width $::env(IMAGE_WIDTH) $::env(CLOSE_UP)
    if {[info exists ::env(CLOSE_UP_NETS)]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        save_image -area $::close_up -width $::env(IMAGE_WIDTH) $::env(CLOSE_UP_NETS)
    }
}
gui::show $view false
