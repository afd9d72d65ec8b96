read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PLACED_DEF)

# Cells, macros and pins only; the supply straps would hide the placement.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show $view false
