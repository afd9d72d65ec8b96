# The two-tap derivative's partition, signed off from the derivative's copy of the tree, where its
# layouts and vectors are (make taps2-signoff). The partition's pending rows cover it.
include = ["signoff/dpd_branch.limits.toml", "signoff/dpd_branch.common.toml"]
name = "dpd_branch-taps2"
design = "designs/dpd_branch_taps2.json"

# RELEASE 4.0 TARGETS (specification, Two-tap derivative)
[[goal]]
figure = "power_mw"
max = 40.0
