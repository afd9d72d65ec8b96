source [file join [file dirname [info script]] load.tcl]

# HAND-OFF VIEWS OF A ROUTED LEVEL
# One corner a session, so that each timing model gets its own corner's delays. The SS session
# also writes the abstract, the netlist, the parasitics and the constraints of both modes.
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
    write_verilog $stage_dir/$design.v
    write_spef $stage_dir/$design.spef
    write_sdc -no_timestamp $stage_dir/${design}_$::env(SIGNOFF_MODE).sdc
}
