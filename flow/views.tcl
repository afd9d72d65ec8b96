source [file join [file dirname [info script]] load.tcl]

read_db $::env(PLACED_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_SETRC)
estimate_parasitics -placement

# ABSTRACT AND TIMING MODEL
# One corner a session, so that each model gets its own corner's delays. The abstract blocks
# each used layer over the partition, so the top routes over it on M6 and up.
set corner $::env(VIEW_CORNER)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
