# Settings of the place-and-route tool that stock OpenROAD lacks, sourced by each stage.

# Repair keeps the netlist's logic and pin order, so that the equivalence check stays quick.
set_opt_config -keep_reset_gates 1

# Hold repair pads only the ends that miss the margin. Without this the tool keeps slack in
# hand at ends that meet it: one routed round that began 1.4 ps short at one end inserted 501
# buffers.
set ::hold_repair_options {-hold_missed_only}
