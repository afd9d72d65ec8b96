source [file join [file dirname [info script]] load.tcl]

# Constraints of one mode as they stand on the routed level, clocks propagated.
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $stage_dir/${design}_$::env(SIGNOFF_MODE).sdc
