source [file join [file dirname [info script]] load.tcl]

read_db $::env(PLACED_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_SETRC)
estimate_parasitics -placement

# ABSTRACT AND TIMING MODEL
# The abstract blocks each used layer over the partition, so the top routes over it on M6 and up.
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
write_timing_model -library_name ${design}_SS $stage_dir/${design}_SS.lib
