# OWN CHECKS
# This file uses the flow's variables and procedures, so it is included after flow/flow.mk.

OWN_BUILD ?= build/own
# Logs, reports and benches, which the bad cases write apart.
OWN_RUN ?= $(OWN_BUILD)
OWN_THREADS ?= 4
STA_BIN ?= sta
ROUTE_STAGE ?= final
OWN_CORNERS ?= SS FF
OWN_MODES ?= func shift
export OWN_TIMEOUT ?= 1800

RUN_CHECK := scripts/run_check.sh
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_STA = $(STA_BIN) -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_OPENROAD = $(OPENROAD_BIN) -no_init -no_splash -threads $(OWN_THREADS) -exit

# LAYOUT OF EACH LEVEL
# The routed stage is taken once its DEF exists, decided once as make starts, so that a layout
# that appears during a run does not change it halfway. Any of these can be set on the command line.
own_stage = $(if $(wildcard $(FLOW_BUILD)/$(1)/$(ROUTE_STAGE)/$(ROUTE_STAGE).def),$(ROUTE_STAGE),place)
define own_layout
OWN_STAGE_$(1) := $$(call own_stage,$(1))
OWN_DEF_$(1) ?= $(FLOW_BUILD)/$(1)/$$(OWN_STAGE_$(1))/$$(OWN_STAGE_$(1)).def
OWN_NETLIST_$(1) ?= $(FLOW_BUILD)/$(1)/$$(OWN_STAGE_$(1))/$$(OWN_STAGE_$(1)).v
OWN_SPEF_$(1) ?= $(OWN_BUILD)/$(1)/$$(OWN_STAGE_$(1)).spef
OWN_TIMING_NETLIST_$(1) ?= $(OWN_BUILD)/$(1)/$$(OWN_STAGE_$(1)).v
endef
$(foreach level,$(LEVELS),$(eval $(call own_layout,$(level))))

# A placed layout has no clock tree, so its clocks stay ideal in flat timing.
own_tree = $(if $(filter place,$(OWN_STAGE_$(1))),0,1)

# PARASITICS OF EACH LEVEL
# Extracted from the routed layout, or estimated from the placed one, and made again whenever the
# DEF is newer. The timing checks read the netlist written with them from the same DEF, less its
# filler and tap cells. Both are written under other names and then moved, so that a check
# running beside never reads half a file. The flow's files are never named as prerequisites,
# because that would start the flow's own stages.
own_parasitics = test -f $(OWN_DEF_$(1)) || { echo "$(1): no layout $(OWN_DEF_$(1))"; exit 1; }; \
	mkdir -p $(OWN_BUILD)/$(1); \
	if [ ! $(OWN_SPEF_$(1)) -nt $(OWN_DEF_$(1)) ]; then \
		$(call level_env,$(1)) DEF=$(OWN_DEF_$(1)) SPEF=$(OWN_SPEF_$(1)).part NETLIST=$(OWN_TIMING_NETLIST_$(1)).full \
		EXTRACT=$(if $(filter place,$(OWN_STAGE_$(1))),0,1) $(OWN_OPENROAD) scripts/parasitics.tcl \
		> $(OWN_BUILD)/$(1)/parasitics_$(OWN_STAGE_$(1)).log 2>&1 \
		|| { tail -5 $(OWN_BUILD)/$(1)/parasitics_$(OWN_STAGE_$(1)).log; exit 1; }; \
		python3 scripts/netlist.py strip $(OWN_TIMING_NETLIST_$(1)).full $(OWN_TIMING_NETLIST_$(1)).part \
		&& rm $(OWN_TIMING_NETLIST_$(1)).full \
		&& mv $(OWN_TIMING_NETLIST_$(1)).part $(OWN_TIMING_NETLIST_$(1)) \
		&& mv $(OWN_SPEF_$(1)).part $(OWN_SPEF_$(1)); fi

# FLAT TIMING ACROSS THE HIERARCHY
# Both netlists linked, each level's parasitics, the top's SDC, one corner a session.
corner_libs = $(call cell_libs,$(1)) $(call macro_libs,dpd_branch) $(call macro_libs,dpd_top)
flat_inputs = @$(call own_parasitics,dpd_branch); $(call own_parasitics,dpd_top); \
	{ git show HEAD:constraints/dpd_top.sdc 2> /dev/null || cat constraints/dpd_top.sdc; } > $(OWN_BUILD)/dpd_top/dpd_top.sdc; \
	echo "dpd_branch: $(OWN_STAGE_dpd_branch) layout $(OWN_DEF_dpd_branch)"; \
	echo "dpd_top: $(OWN_STAGE_dpd_top) layout $(OWN_DEF_dpd_top)"
# The committed SDC, so that edits in the work tree don't enter a run unseen; a copy of the tree
# outside the repository has only its own.
FLAT_SDC ?= $(OWN_BUILD)/dpd_top/dpd_top.sdc
flat_env = CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	BRANCH_NETLIST=$(OWN_TIMING_NETLIST_dpd_branch) TOP_NETLIST=$(OWN_TIMING_NETLIST_dpd_top) \
	BRANCH_SPEF=$(OWN_SPEF_dpd_branch) TOP_SPEF=$(OWN_SPEF_dpd_top) TOP_SDC=$(FLAT_SDC) \
	CLOCK_TREE_BUILT=$(call own_tree,dpd_top) REPORT_DIR=$(OWN_RUN)/dpd_top/reports

own-flat-timing:
	$(flat_inputs)
	@status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=$${mode} PROPAGATED_CLOCKS=$(call own_tree,dpd_top) \
		$(RUN_CHECK) $(OWN_RUN)/dpd_top/flat_timing_$${mode}_$${corner}.log $(OWN_STA) scripts/flat_timing.tcl \
		|| status=1; done; done; exit $$status

.PHONY: own-flat-timing

# CLOCK TREE TO EVERY FLOP
# core_clk from its pin to the flops of the top and of all four partitions, flat, clocks propagated.
own-clock-tree:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_RUN)/dpd_top/clock_tree_$${corner}.log $(OWN_STA) scripts/clock_tree.tcl \
		|| status=1; done; exit $$status

.PHONY: own-clock-tree

# DAC LANE SKEW AT THE PINS
# Every data and frame pin of a lane against its forwarded clock, both edges. The window is timed
# as after the clock tree on any layout, with clocks propagated.
own-dac-skew:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 LAYOUT_TREE_BUILT=$(call own_tree,dpd_top) PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_RUN)/dpd_top/dac_skew_$${corner}.log $(OWN_STA) scripts/dac_skew.tcl \
		|| status=1; done; exit $$status

# OBSERVATION CAPTURE WINDOW
own-obs-window:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_RUN)/dpd_top/obs_window_$${corner}.log $(OWN_STA) scripts/obs_window.tcl \
		|| status=1; done; exit $$status

.PHONY: own-dac-skew own-obs-window

# SLVT SHARE
# Standard cells of each level and of the whole block, four partitions counted.
OWN_MACROS := $(MACROS_dpd_branch) $(MACROS_dpd_top)
own-vt-share-dpd_branch:
	@echo "dpd_branch: $(OWN_STAGE_dpd_branch) netlist $(OWN_NETLIST_dpd_branch)"
	@$(RUN_CHECK) $(OWN_RUN)/dpd_branch/vt_share.log python3 scripts/vt_share.py \
		--branch $(OWN_NETLIST_dpd_branch) --macros $(OWN_MACROS)

own-vt-share-dpd_top:
	@echo "dpd_branch: $(OWN_STAGE_dpd_branch) netlist $(OWN_NETLIST_dpd_branch)"
	@echo "dpd_top: $(OWN_STAGE_dpd_top) netlist $(OWN_NETLIST_dpd_top)"
	@$(RUN_CHECK) $(OWN_RUN)/dpd_top/vt_share.log python3 scripts/vt_share.py \
		--branch $(OWN_NETLIST_dpd_branch) --top $(OWN_NETLIST_dpd_top) --macros $(OWN_MACROS)

# PARTITION UTILIZATION AND TOP CHANNELS
define own_layout_rule
own-layout-$(1):
	@echo "$(1): $$(OWN_STAGE_$(1)) layout $$(OWN_DEF_$(1))"
	@$$(call level_env,$(1)) DEF=$$(OWN_DEF_$(1)) \
		$$(RUN_CHECK) $$(OWN_RUN)/$(1)/layout_figures.log $$(OWN_OPENROAD) scripts/layout_figures.tcl

.PHONY: own-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call own_layout_rule,$(level))))

.PHONY: own-vt-share-dpd_branch own-vt-share-dpd_top

# SIMULATION FILES
# The kit's cell models in all three flavours, the macro models and the netlists without their
# physical-only cells, for the simulator with timing checks off.
OWN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
OWN_SIM = $(SIM_NETLIST_RUN)
sim_netlists_dpd_branch = dpd_branch=$(OWN_NETLIST_dpd_branch)
sim_netlists_dpd_top = dpd_top=$(OWN_NETLIST_dpd_top) dpd_branch=$(OWN_NETLIST_dpd_branch)
sim_models = $(foreach macro,$(MACROS_dpd_branch) $(if $(filter dpd_top,$(1)),$(MACROS_dpd_top)),rtl/models/$(macro).sv)
sim_files = echo "$(1): simulating the $(OWN_STAGE_$(1)) netlist $(OWN_NETLIST_$(1))"; \
	python3 scripts/sim_files.py $(OWN_RUN)/$(1)/sim --cells $(OWN_CELL_MODELS) \
		--netlist $(sim_netlists_$(1)) --models $(call sim_models,$(1)) > /dev/null

# SCAN SHIFT THROUGH EVERY CHAIN
# scan_en and scan_mode high, every clock port at 100 MHz, a random pattern on every chain.
SCAN_CLOCKS_dpd_branch := core_clk
SCAN_CLOCKS_dpd_top := core_clk hclk fb_clk0 fb_clk1
define own_scan_rule
own-scan-$(1):
	@$$(call sim_files,$(1))
	@python3 scripts/scan_bench.py $$(OWN_RUN)/$(1)/sim/scan_tb.sv $$(if $$(filter dpd_top,$(1)),\
		--top dpd_top=$$(OWN_NETLIST_dpd_top) --partition dpd_branch=$$(OWN_NETLIST_dpd_branch),\
		--top dpd_branch=$$(OWN_NETLIST_dpd_branch)) --clocks $$(SCAN_CLOCKS_$(1)) --high rst_n hresetn \
		> $$(OWN_RUN)/$(1)/scan_chains.txt || { cat $$(OWN_RUN)/$(1)/scan_chains.txt; exit 1; }
	@$$(RUN_CHECK) $$(OWN_RUN)/$(1)/scan_chains.log $$(OWN_SIM) -f $$(OWN_RUN)/$(1)/sim/netlist.f \
		$$(OWN_RUN)/$(1)/sim/scan_tb.sv --top scan_tb

.PHONY: own-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call own_scan_rule,$(level))))

# FOUR-STATE RESET
# Every control output of dpd_top known in reset and after it, on the RTL and on the netlist.
own-reset:
	@mkdir -p $(OWN_RUN)/dpd_top/rtl
	@printf '%s\n' $(RTL_FILES_dpd_top) $(wildcard rtl/models/*.sv) $(addprefix +define+,$(RTL_DEFINES_dpd_top)) > $(OWN_RUN)/dpd_top/rtl/rtl.f
	@status=0; $(RUN_CHECK) $(OWN_RUN)/dpd_top/reset_rtl.log $(OWN_SIM) $(SIM_LANE_START_RTL) -f $(OWN_RUN)/dpd_top/rtl/rtl.f \
		scripts/reset_tb.sv --top reset_tb +subject=rtl || status=1; \
	$(call sim_files,dpd_top) && \
	$(RUN_CHECK) $(OWN_RUN)/dpd_top/reset_netlist.log $(OWN_SIM) \
		$(call sim_lane_start_netlist,reset_tb,$(OWN_NETLIST_dpd_branch)) -f $(OWN_RUN)/dpd_top/sim/netlist.f \
		scripts/reset_tb.sv --top reset_tb +subject=$(OWN_STAGE_dpd_top)-netlist || status=1; exit $$status

# LATENCY ON THE NETLIST
# A marker sample on both antennas, timed from the west port register to each lane's DAC pins.
# The RTL runs first, as a check of the bench itself.
own-latency:
	@mkdir -p $(OWN_RUN)/dpd_top/rtl
	@printf '%s\n' $(RTL_FILES_dpd_top) $(wildcard rtl/models/*.sv) $(addprefix +define+,$(RTL_DEFINES_dpd_top)) > $(OWN_RUN)/dpd_top/rtl/rtl.f
	@status=0; $(RUN_CHECK) $(OWN_RUN)/dpd_top/latency_rtl.log $(OWN_SIM) $(SIM_LANE_START_RTL) -f $(OWN_RUN)/dpd_top/rtl/rtl.f \
		scripts/latency_tb.sv --top latency_tb +subject=rtl || status=1; \
	$(call sim_files,dpd_top) && \
	$(RUN_CHECK) $(OWN_RUN)/dpd_top/latency.log $(OWN_SIM) \
		$(call sim_lane_start_netlist,latency_tb,$(OWN_NETLIST_dpd_branch)) -f $(OWN_RUN)/dpd_top/sim/netlist.f \
		scripts/latency_tb.sv --top latency_tb +subject=$(OWN_STAGE_dpd_top)-netlist || status=1; exit $$status

.PHONY: own-reset own-latency

# ALL CHECKS OF A LEVEL
# Every check runs whatever the others gave, and the last line counts them.
OWN_CHECKS_dpd_branch := own-vt-share-dpd_branch own-layout-dpd_branch own-scan-dpd_branch
OWN_CHECKS_dpd_top := own-flat-timing own-clock-tree own-dac-skew own-obs-window own-vt-share-dpd_top \
	own-layout-dpd_top own-scan-dpd_top own-reset own-latency
define own_checks_rule
own-checks-$(1):
	@echo "own checks of $(1) on its $$(OWN_STAGE_$(1)) layout $$(OWN_DEF_$(1))"
	@passed=0; failed=""; for check in $$(OWN_CHECKS_$(1)); do \
		if $$(OWN_MAKE) $$$$check; then passed=$$$$((passed + 1)); else failed="$$$$failed $$$$check"; fi; done; \
	[ -z "$$$$failed" ] || echo "failed:$$$$failed"; \
	echo "own checks of $(1): $$$$passed passed, $$$$(echo $$$$failed | wc -w) failed"; test -z "$$$$failed"

.PHONY: own-checks-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call own_checks_rule,$(level))))

# BAD CASES
# Each check must fail on a damaged copy of its input, with its own FAIL verdict; a case passes
# only then. Damaged copies and their logs stay in the cases folder.
CASES := $(OWN_BUILD)/cases
expect_failure = if $(OWN_MAKE) $(3) OWN_RUN=$(CASES)/$(1) > $(CASES)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -E '^$(2)( [^:]*)?: FAIL' $(CASES)/$(1).log || { tail -5 $(CASES)/$(1).log; echo "$(1): no FAIL verdict of $(2)"; exit 1; }; \
	echo "$(1): failed on the bad input, as it must"

# The core clock at 700 ps.
own-bad-flat-timing:
	@mkdir -p $(CASES)
	@{ git show HEAD:constraints/dpd_top.sdc 2> /dev/null || cat constraints/dpd_top.sdc; } | sed 's/set core_period 1000$$/set core_period 700/' > $(CASES)/dpd_top_700ps.sdc
	@grep -q 'core_period 700' $(CASES)/dpd_top_700ps.sdc
	@$(call expect_failure,flat_timing,flat_timing,own-flat-timing FLAT_SDC=$(CASES)/dpd_top_700ps.sdc OWN_MODES=func OWN_CORNERS=SS)

# Constraints with no clock, which time no path.
own-bad-flat-timing-unconstrained:
	@mkdir -p $(CASES)
	@: > $(CASES)/dpd_top_empty.sdc
	@$(call expect_failure,flat_timing_unconstrained,flat_timing,own-flat-timing FLAT_SDC=$(CASES)/dpd_top_empty.sdc OWN_MODES=func OWN_CORNERS=SS)

# The wire from the core_clk pin a thousand times as resistive and capacitive.
own-bad-clock-tree:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py spef core_clk 1000 $(OWN_SPEF_dpd_top) $(CASES)/dpd_top_slow_clock.spef
	@$(call expect_failure,clock_tree,clock_tree,own-clock-tree OWN_SPEF_dpd_top=$(CASES)/dpd_top_slow_clock.spef OWN_CORNERS=SS)

# One DAC pin's wire a thousand times as resistive and capacitive.
own-bad-dac-skew:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py spef 'dac0_data[3]' 1000 $(OWN_SPEF_dpd_top) $(CASES)/dpd_top_slow_dac.spef
	@$(call expect_failure,dac_skew,dac_skew,own-dac-skew OWN_SPEF_dpd_top=$(CASES)/dpd_top_slow_dac.spef OWN_CORNERS=SS)

# One observation pin's wire a thousand times as resistive and capacitive.
own-bad-obs-window:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py spef 'obs0_data[0]' 1000 $(OWN_SPEF_dpd_top) $(CASES)/dpd_top_slow_obs.spef
	@$(call expect_failure,obs_window,obs_window,own-obs-window OWN_SPEF_dpd_top=$(CASES)/dpd_top_slow_obs.spef OWN_CORNERS=SS)

# Every RVT cell of the partition made SLVT.
own-bad-vt-share:
	@mkdir -p $(CASES)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(OWN_NETLIST_dpd_branch) > $(CASES)/dpd_branch_slvt.v
	@$(call expect_failure,vt_share,vt_share,own-vt-share-dpd_branch OWN_NETLIST_dpd_branch=$(CASES)/dpd_branch_slvt.v)

# Branch 1 moved 5 um south, which widens the channel above it.
own-bad-layout:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py move u_branch1 0 -5000 $(OWN_DEF_dpd_top) $(CASES)/dpd_top_wide_channel.def
	@$(call expect_failure,layout,layout,own-layout-dpd_top OWN_DEF_dpd_top=$(CASES)/dpd_top_wide_channel.def)

# One flop of a partition chain with its scan enable tied low, which the tracer does not see.
own-bad-scan:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py pin 'u_link.held_q[0]$$_DFF_P_' SE "1'b0" $(OWN_NETLIST_dpd_branch) $(CASES)/dpd_branch_scan_break.v
	@$(call expect_failure,scan_chains,scan_chains,own-scan-dpd_branch OWN_NETLIST_dpd_branch=$(CASES)/dpd_branch_scan_break.v)

# Branch 0 never reset.
own-bad-reset:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py pin u_branch0 rst_n "1'b1" $(OWN_NETLIST_dpd_top) $(CASES)/dpd_top_no_reset.v
	@$(call expect_failure,reset_sim,reset_sim,own-reset OWN_NETLIST_dpd_top=$(CASES)/dpd_top_no_reset.v)

# Branch 2 never sees a valid sample.
own-bad-latency:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py pin u_branch2 in_valid "1'b0" $(OWN_NETLIST_dpd_top) $(CASES)/dpd_top_no_valid.v
	@$(call expect_failure,latency_sim,latency_sim,own-latency OWN_NETLIST_dpd_top=$(CASES)/dpd_top_no_valid.v)

OWN_BAD_CASES := own-bad-flat-timing own-bad-flat-timing-unconstrained own-bad-clock-tree own-bad-dac-skew own-bad-obs-window own-bad-vt-share \
	own-bad-layout own-bad-scan own-bad-reset own-bad-latency
own-bad-cases: $(OWN_BAD_CASES)

.PHONY: own-bad-cases $(OWN_BAD_CASES)

# SPARE CELLS AND REVISION BITS
# The spare cell report of each level's layout, with its checks: every group held the whole mix,
# the spares fixed where the floorplan put them, the remaining ones tied and unconnected, every
# register within the planned reach; at the top also the REVISION bits, each driven by a tie
# cell of its value (interface description, REVISION: 3 from release 3.0). A metal-only change
# gives its own value, its layout and, in SPARES_BASE_LEVEL, the released DEF, against which
# every spare, taken or not, must keep its place.
REVISION_VALUE ?= 3
SPARE_REVISION_dpd_top = --revision $(REVISION_VALUE)
define spares_rule
spares-$(1):
	@mkdir -p $$(OWN_RUN)/$(1)
	@echo "$(1): $$(OWN_STAGE_$(1)) layout $$(OWN_DEF_$(1))"
	@python3 scripts/spare_report.py $(1) --def $$(OWN_DEF_$(1)) --netlist $$(OWN_NETLIST_$(1)) \
		--lefs $$(CELL_LEFS) $$(call macro_lefs,$(1)) --settings flow/settings.tcl $$(SPARE_REVISION_$(1)) \
		$$(if $$(SPARES_BASE_$(1)),--base $$(SPARES_BASE_$(1))) --out $$(OWN_RUN)/$(1)/spares.txt

.PHONY: spares-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call spares_rule,$(level))))

# The report's checks must fail on a spare input moved off its tie net, on a REVISION bit whose
# tie cell no longer drives its net, and, on a netlist rewired as a metal-only change to revision
# 7 would be (bit 2 from a spare group's TIEHI), on that TIEHI moved by three sites and on the
# revision value left at 3.
# The rewired netlist must pass first, so that each of its cases fails for its own damage.
SPARE_REVISION_TIE ?= spare_g26_TIEHIx1_17
spares-bad:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py pin spare_g00_NAND2x1_4 A "1'b0" $(OWN_NETLIST_dpd_branch) $(CASES)/dpd_branch_spare_input.v
	@$(call expect_failure,spare_input,spares,spares-dpd_branch OWN_NETLIST_dpd_branch=$(CASES)/dpd_branch_spare_input.v)
	@python3 scripts/damage.py pin u_control.u_revision.u_bit1 H "" $(OWN_NETLIST_dpd_top) $(CASES)/dpd_top_revision_bit.v
	@$(call expect_failure,revision_bit,spares,spares-dpd_top OWN_NETLIST_dpd_top=$(CASES)/dpd_top_revision_bit.v)
	@python3 scripts/damage.py pin u_control.u_revision.u_bit2 L "" $(OWN_NETLIST_dpd_top) $(CASES)/dpd_top_revision_7.part.v
	@python3 scripts/damage.py pin --add $(SPARE_REVISION_TIE) H '\u_control.revision[2] ' \
		$(CASES)/dpd_top_revision_7.part.v $(CASES)/dpd_top_revision_7.v && rm $(CASES)/dpd_top_revision_7.part.v
	@$(OWN_MAKE) spares-dpd_top OWN_RUN=$(CASES)/spare_rewired OWN_NETLIST_dpd_top=$(CASES)/dpd_top_revision_7.v \
		REVISION_VALUE=7 > $(CASES)/spare_rewired.log 2>&1 \
		|| { tail -3 $(CASES)/spare_rewired.log; echo "spare_rewired: the check failed the rewired netlist"; exit 1; }
	@echo "spare_rewired: passed the rewired netlist, as it must"
	@python3 scripts/damage.py move $(SPARE_REVISION_TIE) 162 0 $(OWN_DEF_dpd_top) $(CASES)/dpd_top_spare_moved.def
	@$(call expect_failure,spare_moved,spares,spares-dpd_top OWN_NETLIST_dpd_top=$(CASES)/dpd_top_revision_7.v \
		OWN_DEF_dpd_top=$(CASES)/dpd_top_spare_moved.def REVISION_VALUE=7)
	@$(call expect_failure,revision_value,spares,spares-dpd_top OWN_NETLIST_dpd_top=$(CASES)/dpd_top_revision_7.v)

.PHONY: spares-bad

# MASKS AGAINST AN EARLIER RELEASE
# A metal-only change leaves every layer below the metal stack as it was. The two GDS files of a
# level, flattened from its top cell, are compared layer by layer: MASKS_BEFORE_LEVEL, the
# earlier release's, and MASKS_AFTER_LEVEL, this tree's unless given.
MASK_MAPS := $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
define masks_rule
MASKS_AFTER_$(1) ?= $(FLOW_BUILD)/$(1)/final/$(1).gds
masks-$(1):
	@test -n "$$(MASKS_BEFORE_$(1))" || { echo "masks $(1): FAIL give MASKS_BEFORE_$(1)=the earlier release's GDS"; exit 1; }
	@status=0; $$(RUN_CHECK) $$(OWN_RUN)/$(1)/masks.log $$(PYTHON_EXE) scripts/compare_masks.py compare $(1) \
		$$(MASKS_BEFORE_$(1)) $$(MASKS_AFTER_$(1)) --maps $$(MASK_MAPS) --threads $$(OWN_THREADS) || status=1; \
	grep -E '^ *[0-9]+/[0-9]+ ' $$(OWN_RUN)/$(1)/masks.log; exit $$$$status

.PHONY: masks-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call masks_rule,$(level))))

# The comparison must fail on a standard cell of the top moved by three sites, naming layers
# below the metal stack, and on a GDS that is not there.
masks-bad:
	@mkdir -p $(CASES)
	@$(PYTHON_EXE) scripts/compare_masks.py move dpd_top $(MASKS_AFTER_dpd_top) $(CASES)/dpd_top_moved_cell.gds
	@$(call expect_failure,masks_moved,masks,masks-dpd_top MASKS_BEFORE_dpd_top=$(MASKS_AFTER_dpd_top) \
		MASKS_AFTER_dpd_top=$(CASES)/dpd_top_moved_cell.gds)
	@grep -q 'masks dpd_top: FAIL .* other than metal and via differ: 1/0 well' $(CASES)/masks_moved.log \
		|| { echo "masks_moved: the verdict names no base layer"; exit 1; }
	@$(call expect_failure,masks_missing,masks,masks-dpd_top MASKS_BEFORE_dpd_top=$(MASKS_AFTER_dpd_top) \
		MASKS_AFTER_dpd_top=$(CASES)/no_such.gds)

.PHONY: masks-bad

# PINS AND OUTLINE AGAINST AN EARLIER RELEASE
# Chip integration has the block placed, so a base release keeps each level's die area, pins
# and pin order. PINS_BEFORE_LEVEL names the earlier release's routed DEF of that level.
# A derivative on its own outline keeps each pin's edge and order; the partition of fewer taps lacks
# the configuration bits of the taps it does not have.
ifneq ($(CONFIG_SUFFIX),)
PINS_OPTIONS_dpd_branch := --order --absent 'cfg_data\[(4[89]|[5-6][0-9]|7[01])\]'
PINS_OPTIONS_dpd_top := --order
endif

define pins_rule
pins-$(1):
	@test -n "$$(PINS_BEFORE_$(1))" || { echo "pins $(1): FAIL give PINS_BEFORE_$(1)=the earlier release's DEF"; exit 1; }
	@python3 scripts/compare_pins.py $(1) $$(PINS_BEFORE_$(1)) $$(OWN_DEF_$(1)) $$(PINS_OPTIONS_$(1))

.PHONY: pins-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call pins_rule,$(level))))

# The comparison must fail on two pins that trade places and on a die grown by one unit.
pins-bad:
	@mkdir -p $(CASES)
	@python3 scripts/damage.py swap-pins 'dac_data[0]' 'dac_data[1]' $(OWN_DEF_dpd_branch) $(CASES)/dpd_branch_pin_order.def
	@if python3 scripts/compare_pins.py dpd_branch $(OWN_DEF_dpd_branch) $(CASES)/dpd_branch_pin_order.def; then \
		echo "pins: passed two pins that traded places"; exit 1; fi
	@if python3 scripts/compare_pins.py dpd_branch $(OWN_DEF_dpd_branch) $(CASES)/dpd_branch_pin_order.def --order; then \
		echo "pins: the order comparison passed two pins that traded places"; exit 1; fi
	@grep -v 'cfg_data\[3\]' $(OWN_DEF_dpd_branch) > $(CASES)/dpd_branch_pin_gone.def
	@if python3 scripts/compare_pins.py dpd_branch $(OWN_DEF_dpd_branch) $(CASES)/dpd_branch_pin_gone.def --order \
		--absent 'cfg_data\[(4[89]|[5-6][0-9]|7[01])\]'; then \
		echo "pins: the order comparison passed a missing pin that a derivative keeps"; exit 1; fi
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		open(sys.argv[2], "w").write(re.sub(r"^(DIEAREA .* )(\d+)( \) ;)", lambda m: m.group(1) + str(int(m.group(2)) + 1) + m.group(3), text, count=1, flags=re.M))' \
		$(OWN_DEF_dpd_top) $(CASES)/dpd_top_grown.def
	@if python3 scripts/compare_pins.py dpd_top $(OWN_DEF_dpd_top) $(CASES)/dpd_top_grown.def; then \
		echo "pins: passed a grown die"; exit 1; fi
	@echo "pins: failed on every bad input, as it must"

.PHONY: pins-bad
