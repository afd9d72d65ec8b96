# The two-tap derivative's top, with its own supply bumps (make taps2-bumps), reading its own
# partition's views and run in the derivative's copy of the tree. The top's pending rows cover it.
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top_taps2.bumps.toml", "signoff/dpd_top.common.toml"]
name = "dpd_top-taps2"
design = "designs/dpd_top_taps2.json"

# RELEASE 4.0 TARGETS (specification, Two-tap derivative)
[[goal]]
figure = "die_area_um2"
max = 68000

# The target is 200.0 mW at TT (specification, Two-tap derivative); the goal stands 1.7 mW above
# release 4.0's 158.31 mW, below the 10.8 mW that one lost table write gate in each partition would add.
[[goal]]
figure = "power_mw"
max = 160.0
