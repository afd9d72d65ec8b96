include = ["signoff/dpd_branch.limits.toml", "signoff/dpd_branch.common.toml"]
design = "designs/dpd_branch.json"

# RELEASE 3.0 POWER
# At TT on the workload, with the macro allowance of the limits (release 2.1: 77.9 mW). The
# release's target is 72.0 mW (specification, Power); the goal stands 1.7 mW above release
# 3.0's 56.33 mW, below the 2.69 mW that one lost table write gate would add, so that it holds
# what the release reached.
[[goal]]
figure = "power_mw"
max = 58.0
