# The two-tap derivative's top, with its own supply bumps (make taps2-bumps), reading its own
# partition's views and run in the derivative's copy of the tree. The top's pending rows cover it.
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top_taps2.bumps.toml", "signoff/dpd_top.common.toml"]
name = "dpd_top-taps2"
design = "designs/dpd_top_taps2.json"

# RELEASE 4.0 TARGETS (specification, Two-tap derivative)
[[goal]]
figure = "die_area_um2"
max = 68000

[[goal]]
figure = "power_mw"
max = 200.0
