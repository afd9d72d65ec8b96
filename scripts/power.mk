# POWER BREAKDOWN
# Categories of a sign-off run's power at TT: make power-breakdown-LEVEL POWER_RUN_DIR_LEVEL=DIR
# [POWER_RUN_ID_LEVEL=RUN]. A partition at the top counts at its own run's figure, by default the
# run folder's sibling named after it (POWER_BLOCK_RUNS_LEVEL = CELL=DIR ...).

POWER_BUILD ?= build/power
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_STA ?= openroad -no_splash -no_init -threads $(POWER_THREADS) -exit
POWER_CASE ?= tests/cases/power_breakdown_cut

# Fails unless the RST file parses without a warning.
power_rst_valid = python3 -c 'import sys, docutils.core; \
	docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], \
	settings_overrides={"halt_level": 2, "report_level": 2})' $(1) \
	|| { echo "power_breakdown: FAIL $(1) is not valid reStructuredText"; exit 1; }

power-breakdown-%:
	@if [ -z "$(POWER_RUN_DIR_$*)" ]; then echo "power_breakdown $*: FAIL POWER_RUN_DIR_$* is not set"; exit 1; fi
	@for file in power/instances.tsv power/power.tcl power/ports.sdc power/mode.sdc activity/activity.tcl \
		report.json; do \
		[ -f "$(POWER_RUN_DIR_$*)/$$file" ] || { echo "power_breakdown $*: FAIL no $(POWER_RUN_DIR_$*)/$$file"; exit 1; }; \
	done
	@[ -f signoff/$*.limits.toml ] || { echo "power_breakdown $*: FAIL no signoff/$*.limits.toml"; exit 1; }
	@rm -rf $(POWER_BUILD)/$*; mkdir -p $(POWER_BUILD)/$*/sta
	@start=$$(date +%s); \
	POWER_RUN_DIR=$(POWER_RUN_DIR_$*) POWER_OUT=$(POWER_BUILD)/$*/sta \
		timeout $(POWER_TIMEOUT) $(POWER_STA) scripts/power_breakdown.tcl > $(POWER_BUILD)/$*/sta/sta.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "power_breakdown $*: FAIL OpenSTA timed out after $(POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -f $(POWER_BUILD)/$*/sta/sta.done ]; then \
		grep -v 'STA-1212' $(POWER_BUILD)/$*/sta/sta.log | tail -n 5 | sed 's/^/    | /'; \
		echo "power_breakdown $*: FAIL OpenSTA exit status $$status ($(POWER_BUILD)/$*/sta/sta.log)"; exit 1; fi; \
	echo "power_breakdown $*: OpenSTA $$(( $$(date +%s) - start )) s"
	@python3 scripts/power_breakdown.py --level $* --run-dir $(POWER_RUN_DIR_$*) --sta-dir $(POWER_BUILD)/$*/sta \
		--limits signoff/$*.limits.toml --run-id "$(POWER_RUN_ID_$*)" \
		$(addprefix --block-run ,$(POWER_BLOCK_RUNS_$*)) \
		--csv $(POWER_BUILD)/$*/power_$*.csv --rst $(POWER_BUILD)/$*/power_$*.rst
	@$(call power_rst_valid,$(POWER_BUILD)/$*/power_$*.rst)

# The tables alone on a made-up block of nine instances (tests/cases/power_breakdown_cut) whose
# instance table has line 6 cut short: they must fail, and on that line.
power-breakdown-bad:
	@rm -rf $(POWER_BUILD)/bad; mkdir -p $(POWER_BUILD)/bad
	@python3 scripts/power_breakdown.py --level case --run-dir $(POWER_CASE)/run --sta-dir $(POWER_CASE)/sta \
		--limits $(POWER_CASE)/limits.toml --csv $(POWER_BUILD)/bad/case.csv --rst $(POWER_BUILD)/bad/case.rst \
		> $(POWER_BUILD)/bad/case.log 2>&1; status=$$?; sed 's/^/    | /' $(POWER_BUILD)/bad/case.log; \
	if [ $$status -eq 0 ]; then echo "power-breakdown-bad: FAIL the tables passed a cut instance table"; exit 1; fi; \
	if ! grep -q 'FAIL .*instances.tsv line [0-9]*: [0-9]* fields, 6 expected' $(POWER_BUILD)/bad/case.log; then \
		echo "power-breakdown-bad: FAIL the tables failed, but not on the cut line"; exit 1; fi; \
	echo "power-breakdown-bad: pass (the cut line was found)"

.PHONY: power-breakdown-bad

# STAGE POWER
# Power of a clock tree or global routing database at TT on a sign-off run's workload activity:
# make power-stage-LEVEL POWER_STAGE_DB_LEVEL=ODB POWER_ACTIVITY_LEVEL=RUN/activity/activity.tcl
# POWER_STAGE_NAME=LABEL [POWER_STAGE_BLOCK_MW_LEVEL=MW]. Parasitics come from global routing
# for a grt database and from placement otherwise (POWER_STAGE_PARASITICS_LEVEL overrides).
POWER_STAGE_RUN ?= $(PNR_BIN) -no_init -no_splash -threads $(POWER_THREADS) -exit
POWER_STAGE_NAME ?= stage
stage_parasitics = $(or $(POWER_STAGE_PARASITICS_$(1)),$(if $(filter grt.odb,$(notdir $(POWER_STAGE_DB_$(1)))),global_routing,placement))

power-stage-%:
	@for var in POWER_STAGE_DB_$*=$(POWER_STAGE_DB_$*) POWER_ACTIVITY_$*=$(POWER_ACTIVITY_$*); do \
		[ -n "$${var#*=}" ] || { echo "power_stage $*: FAIL $${var%%=*} is not set"; exit 1; }; \
		[ -f "$${var#*=}" ] || { echo "power_stage $*: FAIL no $${var#*=}"; exit 1; }; \
	done
	@[ -f signoff/$*.limits.toml ] || { echo "power_stage $*: FAIL no signoff/$*.limits.toml"; exit 1; }
	@rm -rf $(POWER_BUILD)/stage-$*-$(POWER_STAGE_NAME); mkdir -p $(POWER_BUILD)/stage-$*-$(POWER_STAGE_NAME)
	@out=$(POWER_BUILD)/stage-$*-$(POWER_STAGE_NAME); start=$$(date +%s); \
	$(call corner_env,$*) POWER_STAGE_DB=$(POWER_STAGE_DB_$*) POWER_ACTIVITY=$(POWER_ACTIVITY_$*) \
	POWER_OUT=$$out POWER_LIMITS=signoff/$*.limits.toml POWER_PARASITICS=$(call stage_parasitics,$*) \
	POWER_BLOCK_MW=$(POWER_STAGE_BLOCK_MW_$*) \
		timeout $(POWER_TIMEOUT) $(POWER_STAGE_RUN) scripts/stage_power.tcl > $$out/stage.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "power_stage $*: FAIL timed out after $(POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -f $$out/stage.done ]; then \
		grep -v 'STA-1212' $$out/stage.log | tail -n 5 | sed 's/^/    | /'; \
		echo "power_stage $*: FAIL exit status $$status ($$out/stage.log)"; exit 1; fi; \
	grep '^stage power:' $$out/stage.log; \
	echo "power_stage $* $(POWER_STAGE_NAME): $(call stage_parasitics,$*) parasitics, $$(( $$(date +%s) - start )) s"

# A workload that names no pin of the design (tests/cases/power_stage_foreign) must stop the
# stage power on its annotation share.
POWER_STAGE_BAD_DB ?= $(FLOW_BUILD)/dpd_branch/cts/cts.odb

power-stage-bad:
	@rm -rf $(POWER_BUILD)/stage-bad; mkdir -p $(POWER_BUILD)/stage-bad
	@$(MAKE) --no-print-directory power-stage-dpd_branch POWER_STAGE_NAME=bad-case \
		POWER_STAGE_DB_dpd_branch=$(POWER_STAGE_BAD_DB) \
		POWER_ACTIVITY_dpd_branch=tests/cases/power_stage_foreign/activity/activity.tcl \
		> $(POWER_BUILD)/stage-bad/case.log 2>&1; status=$$?; sed 's/^/    | /' $(POWER_BUILD)/stage-bad/case.log; \
	if [ $$status -eq 0 ]; then echo "power-stage-bad: FAIL the stage power passed a foreign workload"; exit 1; fi; \
	if ! grep -q 'the workload annotates 0.00% of the register and macro pins' $(POWER_BUILD)/stage-dpd_branch-bad-case/stage.log; then \
		echo "power-stage-bad: FAIL the stage power failed, but not on the annotation share"; exit 1; fi; \
	echo "power-stage-bad: pass (the annotation share stopped it)"

.PHONY: power-stage-bad
