# Settings of the place-and-route tool that stock OpenROAD lacks, sourced by each stage.

# Repair keeps the netlist's logic and pin order, so that the equivalence check stays quick.
set_opt_config -keep_reset_gates 1
