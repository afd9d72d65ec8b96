source [file join [file dirname [info script]] corners.tcl]

# CONSTRAINTS OF ONE MODE
# Read as the final stage read them, at both corners and before extraction, so that each port
# budget keeps the reference register that the layout was timed against.
read_db $::env(ROUTED_DB)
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
