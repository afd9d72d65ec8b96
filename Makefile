# Kinglet-DPD: RTL, bench, flow and sign-off of dpd_branch and dpd_top.

SHELL := /bin/bash
SIGNOFF ?= signoff
CHECK_BUILD ?= build/check

include flow/flow.mk
include model/vectors.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/integration.mk
include scripts/power.mk
include flow/eco.mk

.PHONY: check early-dpd_branch early-dpd_top

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts the ones that failed. The two levels' function
# checks run side by side. The ECO's function step (eco-function-dpd_top) judges a patched copy
# and returns to this list with the next ECO's patches; eco/series is empty in release 3.0.
CHECK_STEPS ?= model-test bench-four-state function-levels \
	place-dpd_branch check-floorplan-bad \
	check-place-dpd_branch check-floorplan-dpd_branch equiv-dpd_branch early-dpd_branch early-dpd_top eco-bad

check:
	@scripts/run_steps.sh $(CHECK_BUILD) $(CHECK_STEPS)

# FUNCTION
# Sources, bench, coverage and mutants of one level, judged by the sign-off command.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

define function_rule
function-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only $$(FUNCTION_CHECKS) --out $$(CHECK_BUILD)/$(1)-function

.PHONY: function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

function-levels:
	$(MAKE) --no-print-directory -j2 --output-sync=target $(addprefix function-,$(LEVELS))

.PHONY: function-levels

# CONSTRAINTS BEFORE ROUTING
# The partition is judged on its placed layout, the top on its synthesized netlist.
early-dpd_branch: $(FLOW_BUILD)/dpd_branch/place/place.odb
	$(SIGNOFF) run signoff/dpd_branch.toml --early $(FLOW_BUILD)/dpd_branch/place/place.def \
		--out $(CHECK_BUILD)/dpd_branch-early

early-dpd_top: $(FLOW_BUILD)/dpd_top/synth/synth.v
	$(SIGNOFF) run signoff/dpd_top.toml --early $(FLOW_BUILD)/dpd_top/synth/synth.v \
		-D branch_views=$(BRANCH_VIEWS) --out $(CHECK_BUILD)/dpd_top-early
