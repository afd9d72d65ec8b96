# Release 2.1, the metal-only ECO of the top on release 2.0's routed database, with release 2.0's
# partition in all four instances. It runs from the patched copy of the tree that make eco builds,
# where the release's configuration finds the patched sources, the ECO's layout and the
# partition's run.
include = ["signoff/dpd_top.toml"]
# A variant of the top: the top's open-item rows cover it, and its figures are recorded apart
# from the base layout's, which a later base release rebuilds.
name = "dpd_top-eco"

[frozen]
start = "build/flow/dpd_top/eco/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the start is release 2.0's routed DEF, copied by the ECO stage. A metal-only change keeps every cell, fill included, where it stands, and the spare flops that it takes were clock tree sinks from the start. The change is routed on the top's signal layers, M2 to M7, so only the grid's M8, V8 and M9 are held. Logic and netlist change with the function"

# ECO PLAN
# 20 spare cells of five groups (specification, Release 2.1 ECO) and 46 nets: 20 new, five tie
# nets that lose a pin, and 21 released nets that gain or lose one. The margin of 9 is for
# neighbours that the router shifts to make way (two in the ECO stage's own run).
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
max = 55
