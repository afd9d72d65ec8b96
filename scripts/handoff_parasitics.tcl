source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ROUTED_DB)

# NETLIST
# Filler and tap cells have no pins and no timing view, so they are left to the GDS.
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/$design.v

# PARASITICS
# The kit's rule file holds a single RC corner, so one extraction is written under each of the
# three corner names. The tech LEF gives the cuts no resistance; the platform's RC file sets it.
source $::env(PLATFORM_SETRC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
    write_spef $stage_dir/${design}_$corner.spef
}
