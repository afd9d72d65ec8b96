# Release 1.2, the ECO revision of the partition. It runs from the patched copy of the tree that
# make eco builds, where the release's configuration finds the patched sources and the ECO's layout.
include = ["signoff/dpd_branch.toml"]
# The revision is the same block, so it keeps the block's name, open items and recorded figures.
name = "dpd_branch"

[frozen]
start = "build/flow/dpd_branch/eco/start.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the start is release 1.1's routed DEF, copied by the ECO stage; the change adds gates and new nets, so logic and netlist are left out"

# ECO PLAN
# Five gates on bit 0 of each rounder's result (three OR, a NOR3 and an AO21), their five nets,
# and the sixteen data nets of that result, which gain or lose a pin: 10 cells and 42 nets. The
# router may shift a few neighbouring wires to make way, hence the margin on nets.
[[goal]]
figure = "cells_added"
max = 10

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
max = 50
