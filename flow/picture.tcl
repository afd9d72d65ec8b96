read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the signal layers of a routed level; the supply straps would
# hide the placement. HIGHLIGHT, where given, names cells to mark (the spare cells).
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Layers/M4" visible true
    foreach layer [split [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : ""}]] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(HIGHLIGHT)]} { select -type Inst -name $::env(HIGHLIGHT) -highlight 0 }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show $view false
