# Release 2.1 of the partition, which is release 2.0's layout unchanged. It runs from the patched
# copy of the tree that make eco builds, so that the top's configuration reads a partition run of
# the same sources, and its frozen table shows that nothing of the layout changed.
include = ["signoff/dpd_branch.toml"]
name = "dpd_branch"

[frozen]
start = "build/flow/dpd_branch/eco/start.def"
keep = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the start is release 2.0's routed DEF, copied by the ECO stage with the database it was written from; release 2.1 changes only the top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
