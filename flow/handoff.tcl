source [file join [file dirname [info script]] load.tcl]

# TIMING MODEL AND ABSTRACT
# One corner a session, so that each model gets its own corner's delays. The level is timed on
# extracted wires with its clock tree propagated, and without the input driving cell, which
# the model would count into every arc.
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_SETRC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
