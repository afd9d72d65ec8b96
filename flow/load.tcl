# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source [file join [file dirname [info script]] settings.tcl]

# Settings of the place-and-route tool beyond OpenROAD's, once a design is loaded.
proc source_tool_hooks {} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
        uplevel #0 [list source $::env(PNR_HOOKS)]
    }
}
