# REPORTS FROM THE ROUTED TOP
# This file uses the macros of the own checks, so it is included after scripts/checks.mk. A
# report writes its tables whatever the figures are, and fails only when it cannot measure.

REPORT_BUILD ?= build/reports
REPORT_CORNERS ?= SS FF
# Run ids of the layouts read, as in the run records, for the documents.
REPORT_RUN ?=
DAC_SKEW_TARGET ?= 25

# A derivative's runs are recorded under its configurations' sign-off names (dpd_branch-taps2).
RUN_LEVEL_SUFFIX = $(subst _,-,$(CONFIG_SUFFIX))
report_netlists = dpd_branch$(RUN_LEVEL_SUFFIX)=$(OWN_NETLIST_dpd_branch) dpd_top$(RUN_LEVEL_SUFFIX)=$(OWN_NETLIST_dpd_top)
report_facts = --runs "$(REPORT_RUN)" --commit $(or $(SOURCE_DESCRIBE),$$(git describe --always --dirty)) --netlists $(report_netlists) \
	--layouts $(OWN_DEF_dpd_branch) $(OWN_DEF_dpd_top) --seconds $$(( $$(date +%s) - $$(cat $(1)/start) ))

# Both levels must be routed, since a placed layout has no clock tree to measure.
routed_layouts = $(foreach level,$(LEVELS),if [ "$(OWN_STAGE_$(level))" != "$(ROUTE_STAGE)" ] || [ ! -f $(OWN_DEF_$(level)) ]; then \
	echo "$(1): FAIL no routed layout of $(level) ($(OWN_DEF_$(level)))"; exit 1; fi;)

# A time-out, a crash, parasitics that do not match the netlist or no table fails the report.
sta_outcome = if [ $$status -eq 124 ]; then echo "$(1) $$corner: FAIL timed out after $(OWN_TIMEOUT) s ($(2))"; exit 1; fi; \
	grep -E '^$(1) ' $(2); \
	if grep -m 3 -E '\.spef line [0-9]+' $(2) | sed 's/^/    | /' | grep .; then \
		echo "$(1) $$corner: FAIL parasitics do not match the netlist ($(2))"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -f $(3) ]; then \
		grep -q '^$(1) [^:]*: FAIL' $(2) || tail -n 5 $(2) | sed 's/^/    | /'; \
		echo "$(1) $$corner: FAIL exit status $$status ($(2))"; exit 1; fi

# DAC LANE SKEW
# Lag and lead of every data and frame pin against its tx_fclk edge, both edges, flat timing of
# both levels with their parasitics, one corner a session.
LANE_WORK = $(REPORT_BUILD)/lanes
lane-report: OWN_RUN = $(LANE_WORK)
lane-report:
	@$(call routed_layouts,lane_report)
	@rm -f $(REPORT_BUILD)/dac_lanes.*; mkdir -p $(LANE_WORK); date +%s > $(LANE_WORK)/start
	$(flat_inputs)
	@for corner in $(REPORT_CORNERS); do \
		rm -f $(LANE_WORK)/lanes_$${corner}.csv; \
		$(flat_env) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 PROPAGATED_CLOCKS=1 REPORT_DIR=$(LANE_WORK) \
		LANE_TABLE=$(LANE_WORK)/lanes_$${corner}.csv \
		timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/lane_report.tcl > $(LANE_WORK)/lanes_$${corner}.log 2>&1; status=$$?; \
		$(call sta_outcome,lane_report,$(LANE_WORK)/lanes_$${corner}.log,$(LANE_WORK)/lanes_$${corner}.csv); \
	done
	@python3 scripts/lane_report.py table $(call report_facts,$(LANE_WORK)) --target $(DAC_SKEW_TARGET) \
		--out $(REPORT_BUILD)/dac_lanes $(foreach corner,$(REPORT_CORNERS),$(LANE_WORK)/lanes_$(corner).csv)

# LATENCY
# Core cycles from the netlist simulation of the west port register to each lane's DAC pins,
# the testbench's figure beside them, and the time of the I half at the pins from flat timing.
LATENCY_WORK = $(REPORT_BUILD)/latency
latency-report: OWN_RUN = $(LATENCY_WORK)
latency-report:
	@$(call routed_layouts,latency_report)
	@rm -f $(REPORT_BUILD)/latency.*; mkdir -p $(LATENCY_WORK); date +%s > $(LATENCY_WORK)/start
	@$(call sim_files,dpd_top)
	@timeout $(OWN_TIMEOUT) $(OWN_SIM) $(call sim_lane_start_netlist,latency_tb,$(OWN_NETLIST_dpd_branch)) \
		-f $(OWN_RUN)/dpd_top/sim/netlist.f scripts/latency_tb.sv --top latency_tb \
		+subject=$(OWN_STAGE_dpd_top)-netlist > $(LATENCY_WORK)/simulation.log 2>&1; \
		python3 scripts/latency_report.py simulation $(LATENCY_WORK)/simulation.log
	@$(OWN_MAKE) bench-four-state BENCH_RUNS=+test=workload BENCH_BUILD=$(LATENCY_WORK)/bench \
		|| { echo "latency_report: FAIL the testbench's workload run did not pass"; exit 1; }
	$(flat_inputs)
	@for corner in $(REPORT_CORNERS); do \
		rm -f $(LATENCY_WORK)/latency_$${corner}.csv; \
		$(flat_env) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 PROPAGATED_CLOCKS=1 REPORT_DIR=$(LATENCY_WORK) \
		LATENCY_TABLE=$(LATENCY_WORK)/latency_$${corner}.csv \
		timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/latency_report.tcl > $(LATENCY_WORK)/latency_$${corner}.log 2>&1; status=$$?; \
		$(call sta_outcome,latency_report,$(LATENCY_WORK)/latency_$${corner}.log,$(LATENCY_WORK)/latency_$${corner}.csv); \
	done
	@python3 scripts/latency_report.py table $(call report_facts,$(LATENCY_WORK)) \
		--simulation $(LATENCY_WORK)/simulation.log --bench $(LATENCY_WORK)/bench/workload.log \
		--out $(REPORT_BUILD)/latency $(foreach corner,$(REPORT_CORNERS),$(LATENCY_WORK)/latency_$(corner).csv)

.PHONY: lane-report latency-report

# DOCUMENTS
# The tables of the last report go into the document, between its two marker comments.
# A derivative's tables go into blocks of their own (make lane-doc CONFIG=taps2
# REPORT_BUILD=build/taps2/tree/build/reports).
DOC_MARKER = $(if $(CONFIG_SUFFIX),--marker $(1)$(subst _,-,$(CONFIG_SUFFIX)))

lane-doc:
	@python3 scripts/lane_report.py doc $(REPORT_BUILD)/dac_lanes.rst doc/dac_lanes.rst $(call DOC_MARKER,lane-doc)

latency-doc:
	@python3 scripts/latency_report.py doc $(REPORT_BUILD)/latency.rst doc/latency.rst $(call DOC_MARKER,latency-doc)

.PHONY: lane-doc latency-doc

# BAD INPUTS
# Each report must fail with its own FAIL line. The damaged copies and logs stay in the cases
# folder of the reports.
reports-bad: CASES = $(REPORT_BUILD)/cases
reports-bad:
	@mkdir -p $(CASES)
	@$(call expect_failure,report_no_layout,lane_report,lane-report OWN_DEF_dpd_top=$(CASES)/no_layout/final.def \
		REPORT_BUILD=$(CASES)/report_no_layout)
	@$(call own_parasitics,dpd_branch); $(call own_parasitics,dpd_top)
	@sed 's/(dac2_frame));/(dac2_frame_open));/' $(OWN_TIMING_NETLIST_dpd_top) > $(CASES)/dpd_top_open_frame_timing.v
	@test $$(grep -c '(dac2_frame_open));' $(CASES)/dpd_top_open_frame_timing.v) -eq 1
	@$(call expect_failure,report_open_lane,lane_report,lane-report OWN_TIMING_NETLIST_dpd_top=$(CASES)/dpd_top_open_frame_timing.v \
		REPORT_CORNERS=SS REPORT_BUILD=$(CASES)/report_open_lane)
	@sed 's/(dac2_frame));/(dac2_frame_open));/' $(OWN_NETLIST_dpd_top) > $(CASES)/dpd_top_open_frame.v
	@test $$(grep -c '(dac2_frame_open));' $(CASES)/dpd_top_open_frame.v) -eq 1
	@$(call expect_failure,report_open_latency,latency_report,latency-report OWN_NETLIST_dpd_top=$(CASES)/dpd_top_open_frame.v \
		REPORT_CORNERS=SS REPORT_BUILD=$(CASES)/report_open_latency)

.PHONY: reports-bad
