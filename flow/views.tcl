source [file join [file dirname [info script]] load.tcl]

# ABSTRACT AND TIMING MODEL
# One corner a session, so that each model gets its own corner's delays. The abstract blocks
# each used layer over the partition, so the top routes over it on M6 and up. A routed
# partition is timed on extracted wires with its clock tree propagated.
if {[info exists ::env(ROUTED_DB)]} {
    read_db $::env(ROUTED_DB)
    set ::clock_tree_built 1
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_SETRC)
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    read_db $::env(PLACED_DB)
    read_sdc $::env(DESIGN_SDC)
    source $::env(PLATFORM_SETRC)
    estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
report_clock_latency -digits 1 > $stage_dir/latency_$corner.txt
