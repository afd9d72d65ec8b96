# The two-tap derivative's partition, signed off from the derivative's copy of the tree, where its
# layouts and vectors are (make taps2-signoff). The partition's pending rows cover it.
include = ["signoff/dpd_branch.limits.toml", "signoff/dpd_branch.common.toml"]
name = "dpd_branch-taps2"
design = "designs/dpd_branch_taps2.json"

# RELEASE 4.0 TARGETS (specification, Two-tap derivative)
# The target is 40.0 mW at TT (specification, Two-tap derivative); the goal stands 1.5 mW above
# release 4.0's 32.02 mW, below the 2.69 mW that one lost table write gate would add.
[[goal]]
figure = "power_mw"
max = 33.5
