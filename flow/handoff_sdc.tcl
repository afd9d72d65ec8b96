source [file join [file dirname [info script]] corners.tcl]

# CONSTRAINTS OF ONE MODE
# Read at both corners on the extracted wires that the hand-off parasitics hold, so that each
# port budget counts from the mean register clock arrival of the delivered views. Without the
# wires, the register nearest the mean can sit far from it once the tree's wires are timed.
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_SETRC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_built_constraints $::env(SIGNOFF_MODE)
set path $stage_dir/${design}_$::env(SIGNOFF_MODE).sdc
write_sdc -no_timestamp $path

# write_sdc names the slow corner's library in every driving cell. The name is dropped, so that
# the constraints load at each corner with that corner's cells.
set file [open $path]
set text [read $file]
close $file
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $path w]
puts -nonewline $file $text
close $file
