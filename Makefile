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

.PHONY: check early-dpd_branch early-dpd_top designs designs-check designs-bad taps2-tree print-taps signoff

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts the ones that failed. The two levels' function
# checks run side by side. The metal-only ECO's steps (make eco, eco-bad) are outside this list:
# they run at release 2.1's commit, and no layout since is an ECO. The two-tap derivative's steps
# run in its copy of the tree.
CHECK_STEPS ?= model-test bench-four-state bench-monitor-bad function-levels \
	place-dpd_branch check-floorplan-bad \
	check-place-dpd_branch check-floorplan-dpd_branch equiv-dpd_branch early-dpd_branch early-dpd_top \
	designs-check designs-bad taps2-bench-four-state taps2-function-levels taps2-place-dpd_branch \
	taps2-check-place-dpd_branch taps2-check-floorplan-dpd_branch taps2-equiv-dpd_branch taps2-early-dpd_branch \
	taps2-early-dpd_top

check:
	@scripts/run_steps.sh $(CHECK_BUILD) $(CHECK_STEPS)

# FUNCTION
# Sources, bench, coverage and mutants of one level, judged by the sign-off command.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

define function_rule
function-$(1):
	$$(SIGNOFF) run $$(call signoff_config,$(1)) --only $$(FUNCTION_CHECKS) --out $$(CHECK_BUILD)/$(1)-function

.PHONY: function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

function-levels:
	$(MAKE) --no-print-directory -j2 --output-sync=target $(addprefix function-,$(LEVELS))

.PHONY: function-levels

# CONSTRAINTS BEFORE ROUTING
# The partition is judged on its placed layout, the top on its synthesized netlist.
early-dpd_branch: $(FLOW_BUILD)/dpd_branch/place/place.odb
	$(SIGNOFF) run $(call signoff_config,dpd_branch) --early $(FLOW_BUILD)/dpd_branch/place/place.def \
		--out $(CHECK_BUILD)/dpd_branch-early

early-dpd_top: $(FLOW_BUILD)/dpd_top/synth/synth.v
	$(SIGNOFF) run $(call signoff_config,dpd_top) --early $(FLOW_BUILD)/dpd_top/synth/synth.v \
		-D branch_views=$(BRANCH_VIEWS) --out $(CHECK_BUILD)/dpd_top-early

# TWO-TAP DERIVATIVE
# Built in a copy of the tree whose vectors the model writes at TAPS 2, since the bench reads them
# from tests/cases/vectors. Any target runs there as taps2-TARGET, with the copy's build folder.
DERIVATIVE_TREE := build/taps2/tree
SOURCE_COMMIT = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
SOURCE_STATE = $(shell git rev-parse HEAD > /dev/null 2>&1 && { test -z "$$(git status --porcelain)" && echo clean || echo dirty; } || echo unknown)
SOURCE_DESCRIBE = $(shell git describe --always --dirty 2>/dev/null)

taps2-tree:
	@scripts/variant_tree.sh $(DERIVATIVE_TREE) taps2

# Both configurations, each whatever the other gave, the three-tap block first.
ifeq ($(CONFIG),taps3)
signoff:
	@status=0; $(MAKE) signoff-config || status=1; $(MAKE) taps2-signoff-config || status=1; exit $$status
else
signoff: signoff-config
endif

# The derivative's layout runs are named apart (make signoff HANDOFF_RUN_dpd_branch=... and
# TAPS2_RUN_dpd_branch=...).
TAPS2_RUN_dpd_branch ?= unrecorded
TAPS2_RUN_dpd_top ?= unrecorded

taps2-%: taps2-tree
	@$(MAKE) --no-print-directory -C $(DERIVATIVE_TREE) CONFIG=taps2 SOURCE_COMMIT=$(SOURCE_COMMIT) SOURCE_STATE=$(SOURCE_STATE) \
		SOURCE_DESCRIBE=$(SOURCE_DESCRIBE) HANDOFF_RUN_dpd_branch=$(TAPS2_RUN_dpd_branch) \
		HANDOFF_RUN_dpd_top=$(TAPS2_RUN_dpd_top) $*

print-taps:
	@echo $(TAPS)

# The derivative's design descriptions are the base ones with its defines, and every description
# runs the bench runs of tb/runs.txt.
designs:
	@for level in $(LEVELS); do python3 flow/design_variant.py designs/$$level.json taps2 designs/$${level}_taps2.json; done

designs-check:
	@for level in $(LEVELS); do python3 flow/design_variant.py designs/$$level.json taps2 designs/$${level}_taps2.json --check \
		--runs tb/runs.txt || exit 1; done

# The check must fail on a derivative's description that lost a file of the base one, and on a
# description whose bench runs are not those of tb/runs.txt.
designs-bad:
	@mkdir -p $(CHECK_BUILD)/cases
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].pop(); json.dump(d, open(sys.argv[2], "w"), indent=2)' \
		designs/dpd_branch_taps2.json $(CHECK_BUILD)/cases/dpd_branch_taps2.json
	@if python3 flow/design_variant.py designs/dpd_branch.json taps2 $(CHECK_BUILD)/cases/dpd_branch_taps2.json --check; then \
		echo "designs: passed a description that lost a file"; exit 1; fi
	@echo "designs: failed on a description that lost a file, as it must"
	@sed 's/"+test=busy_irq +hclk_ns=4.0125"/"+test=busy_irq"/' designs/dpd_top.json > $(CHECK_BUILD)/cases/dpd_top_runs.json
	@! cmp -s designs/dpd_top.json $(CHECK_BUILD)/cases/dpd_top_runs.json
	@if python3 flow/design_variant.py $(CHECK_BUILD)/cases/dpd_top_runs.json taps2 designs/dpd_top_taps2.json --check \
		--runs tb/runs.txt > $(CHECK_BUILD)/cases/dpd_top_runs.log 2>&1; then \
		echo "designs: passed a description whose bench runs differ from tb/runs.txt"; exit 1; fi
	@grep -q "not those of tb/runs.txt" $(CHECK_BUILD)/cases/dpd_top_runs.log || \
		{ cat $(CHECK_BUILD)/cases/dpd_top_runs.log; echo "designs: no verdict on the bench runs"; exit 1; }
	@echo "designs: failed on a description whose bench runs differ from tb/runs.txt, as it must"

# The derivative's lane and latency tables, from its copy's last reports.
lane-doc-taps2 latency-doc-taps2:
	@$(MAKE) --no-print-directory $(subst -taps2,,$@) CONFIG=taps2 REPORT_BUILD=$(DERIVATIVE_TREE)/build/reports

integration-doc-taps2:
	@$(MAKE) --no-print-directory integration-doc CONFIG=taps2 REPORT_BUILD=$(DERIVATIVE_TREE)/build/reports

.PHONY: lane-doc-taps2 latency-doc-taps2 integration-doc-taps2
