# Release 1.2, the ECO revision of the top, with the partition's ECO revision in all four
# instances. It runs from the patched copy of the tree that make eco builds, where the release's
# configuration finds the patched sources, the ECO's layouts and the partition's ECO run.
include = ["signoff/dpd_top.toml"]
# The revision is the same block, so it keeps the block's name, open items and recorded figures.
name = "dpd_top"

[frozen]
start = "build/flow/dpd_top/eco/start.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the start is release 1.1's routed DEF, copied by the ECO stage; the change adds gates and new nets, so logic and netlist are left out"

# ECO PLAN
# Seven gates on bit 0 of the response register (four AND, an OR2, a NOR3 and an AO21), their
# seven nets, the response bit's data net and the twenty register outputs that the match reads:
# 7 cells and 28 nets, with a margin for neighbouring wires that the router shifts.
[[goal]]
figure = "cells_added"
max = 7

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
max = 35
