# OWN CHECKS
# What the sign-off command leaves to the project: flat timing across the hierarchy, the clock tree
# to every flop, the DAC and observation windows, the SLVT share, floorplan figures, and
# simulations of the netlists. Each check runs on a level's routed layout when it exists, and on
# the placed one until then. Include this file after flow/flow.mk.

OWN_BUILD ?= build/own
OWN_THREADS ?= 4
STA_BIN ?= sta
ROUTE_STAGE ?= final
OWN_CORNERS ?= SS FF
OWN_MODES ?= func shift
export OWN_TIMEOUT ?= 1800

RUN_CHECK := scripts/run_check.sh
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
# DEF is newer. The timing checks read the netlist written with them from the same DEF. The flow's files are read and never named as prerequisites, so that no check
# starts a stage of the flow.
own_parasitics = test -f $(OWN_DEF_$(1)) || { echo "$(1): no layout $(OWN_DEF_$(1))"; exit 1; }; \
	mkdir -p $(OWN_BUILD)/$(1); \
	if [ ! $(OWN_SPEF_$(1)) -nt $(OWN_DEF_$(1)) ]; then \
		$(call level_env,$(1)) DEF=$(OWN_DEF_$(1)) SPEF=$(OWN_SPEF_$(1)) NETLIST=$(OWN_TIMING_NETLIST_$(1)) \
		EXTRACT=$(if $(filter place,$(OWN_STAGE_$(1))),0,1) $(OWN_OPENROAD) scripts/parasitics.tcl \
		> $(OWN_BUILD)/$(1)/parasitics_$(OWN_STAGE_$(1)).log 2>&1 \
		|| { tail -5 $(OWN_BUILD)/$(1)/parasitics_$(OWN_STAGE_$(1)).log; exit 1; }; fi

# FLAT TIMING ACROSS THE HIERARCHY
# Both netlists linked, each level's parasitics, the top's SDC, one corner a session.
corner_libs = $(call cell_libs,$(1)) $(call macro_libs,dpd_branch) $(call macro_libs,dpd_top)
flat_inputs = @$(call own_parasitics,dpd_branch); $(call own_parasitics,dpd_top); \
	echo "dpd_branch: $(OWN_STAGE_dpd_branch) layout $(OWN_DEF_dpd_branch)"; \
	echo "dpd_top: $(OWN_STAGE_dpd_top) layout $(OWN_DEF_dpd_top)"
FLAT_SDC ?= constraints/dpd_top.sdc
flat_env = CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	BRANCH_NETLIST=$(OWN_TIMING_NETLIST_dpd_branch) TOP_NETLIST=$(OWN_TIMING_NETLIST_dpd_top) \
	BRANCH_SPEF=$(OWN_SPEF_dpd_branch) TOP_SPEF=$(OWN_SPEF_dpd_top) TOP_SDC=$(FLAT_SDC) \
	CLOCK_TREE_BUILT=$(call own_tree,dpd_top) REPORT_DIR=$(OWN_BUILD)/dpd_top/reports

own-flat-timing:
	$(flat_inputs)
	@status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=$${mode} PROPAGATED_CLOCKS=$(call own_tree,dpd_top) \
		$(RUN_CHECK) $(OWN_BUILD)/dpd_top/flat_timing_$${mode}_$${corner}.log $(OWN_STA) scripts/flat_timing.tcl \
		|| status=1; done; done; exit $$status

.PHONY: own-flat-timing

# CLOCK TREE TO EVERY FLOP
# core_clk from its pin to the flops of the top and of all four partitions, flat, clocks propagated.
own-clock-tree:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_BUILD)/dpd_top/clock_tree_$${corner}.log $(OWN_STA) scripts/clock_tree.tcl \
		|| status=1; done; exit $$status

.PHONY: own-clock-tree

# DAC LANE SKEW AT THE PINS
# Every data and frame pin of a lane against its forwarded clock, both edges. The window is timed
# as after the clock tree on any layout, with clocks propagated.
own-dac-skew:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 LAYOUT_TREE_BUILT=$(call own_tree,dpd_top) PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_BUILD)/dpd_top/dac_skew_$${corner}.log $(OWN_STA) scripts/dac_skew.tcl \
		|| status=1; done; exit $$status

# OBSERVATION CAPTURE WINDOW
own-obs-window:
	$(flat_inputs)
	@status=0; for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=func PROPAGATED_CLOCKS=1 \
		$(RUN_CHECK) $(OWN_BUILD)/dpd_top/obs_window_$${corner}.log $(OWN_STA) scripts/obs_window.tcl \
		|| status=1; done; exit $$status

.PHONY: own-dac-skew own-obs-window

# SLVT SHARE
# Standard cells of each level and of the whole block, four partitions counted.
OWN_MACROS := $(MACROS_dpd_branch) $(MACROS_dpd_top)
own-vt-share-dpd_branch:
	@echo "dpd_branch: $(OWN_STAGE_dpd_branch) netlist $(OWN_NETLIST_dpd_branch)"
	@$(RUN_CHECK) $(OWN_BUILD)/dpd_branch/vt_share.log python3 scripts/vt_share.py \
		--branch $(OWN_NETLIST_dpd_branch) --macros $(OWN_MACROS)

own-vt-share-dpd_top:
	@echo "dpd_branch: $(OWN_STAGE_dpd_branch) netlist $(OWN_NETLIST_dpd_branch)"
	@echo "dpd_top: $(OWN_STAGE_dpd_top) netlist $(OWN_NETLIST_dpd_top)"
	@$(RUN_CHECK) $(OWN_BUILD)/dpd_top/vt_share.log python3 scripts/vt_share.py \
		--branch $(OWN_NETLIST_dpd_branch) --top $(OWN_NETLIST_dpd_top) --macros $(OWN_MACROS)

# PARTITION UTILIZATION AND TOP CHANNELS
define own_layout_rule
own-layout-$(1):
	@echo "$(1): $$(OWN_STAGE_$(1)) layout $$(OWN_DEF_$(1))"
	@$$(call level_env,$(1)) DEF=$$(OWN_DEF_$(1)) \
		$$(RUN_CHECK) $$(OWN_BUILD)/$(1)/layout_figures.log $$(OWN_OPENROAD) scripts/layout_figures.tcl

.PHONY: own-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call own_layout_rule,$(level))))

.PHONY: own-vt-share-dpd_branch own-vt-share-dpd_top

# SIMULATION FILES
# The kit's cell models in all three flavours, the macro models and the netlists without their
# physical-only cells, for the simulator with timing checks off.
OWN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
OWN_SIM = $(SIM_BIN) sim -nospecify --threads $(OWN_THREADS) --seed 1
sim_netlists_dpd_branch = dpd_branch=$(OWN_NETLIST_dpd_branch)
sim_netlists_dpd_top = dpd_top=$(OWN_NETLIST_dpd_top) dpd_branch=$(OWN_NETLIST_dpd_branch)
sim_models = $(foreach macro,$(MACROS_dpd_branch) $(if $(filter dpd_top,$(1)),$(MACROS_dpd_top)),rtl/models/$(macro).sv)
sim_files = echo "$(1): simulating the $(OWN_STAGE_$(1)) netlist $(OWN_NETLIST_$(1))"; \
	python3 scripts/sim_files.py $(OWN_BUILD)/$(1)/sim --cells $(OWN_CELL_MODELS) \
		--netlist $(sim_netlists_$(1)) --models $(call sim_models,$(1)) > /dev/null

# SCAN SHIFT THROUGH EVERY CHAIN
# scan_en and scan_mode high, every clock port at 100 MHz, a random pattern on every chain.
SCAN_CLOCKS_dpd_branch := core_clk
SCAN_CLOCKS_dpd_top := core_clk hclk fb_clk0 fb_clk1
define own_scan_rule
own-scan-$(1):
	@$$(call sim_files,$(1))
	@python3 scripts/scan_bench.py $$(OWN_BUILD)/$(1)/sim/scan_tb.sv $$(if $$(filter dpd_top,$(1)),\
		--top dpd_top=$$(OWN_NETLIST_dpd_top) --partition dpd_branch=$$(OWN_NETLIST_dpd_branch),\
		--top dpd_branch=$$(OWN_NETLIST_dpd_branch)) --clocks $$(SCAN_CLOCKS_$(1)) --high rst_n hresetn \
		> $$(OWN_BUILD)/$(1)/scan_chains.txt || { cat $$(OWN_BUILD)/$(1)/scan_chains.txt; exit 1; }
	@$$(RUN_CHECK) $$(OWN_BUILD)/$(1)/scan_chains.log $$(OWN_SIM) -f $$(OWN_BUILD)/$(1)/sim/netlist.f \
		$$(OWN_BUILD)/$(1)/sim/scan_tb.sv --top scan_tb

.PHONY: own-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call own_scan_rule,$(level))))

# FOUR-STATE RESET
# Every control output of dpd_top known in reset and after it, on the RTL and on the netlist.
own-reset:
	@mkdir -p $(OWN_BUILD)/dpd_top/rtl
	@printf '%s\n' $(RTL_FILES_dpd_top) $(wildcard rtl/models/*.sv) > $(OWN_BUILD)/dpd_top/rtl/rtl.f
	@status=0; $(RUN_CHECK) $(OWN_BUILD)/dpd_top/reset_rtl.log $(OWN_SIM) -f $(OWN_BUILD)/dpd_top/rtl/rtl.f \
		scripts/reset_tb.sv --top reset_tb +subject=rtl || status=1; \
	$(call sim_files,dpd_top) && \
	$(RUN_CHECK) $(OWN_BUILD)/dpd_top/reset_netlist.log $(OWN_SIM) -f $(OWN_BUILD)/dpd_top/sim/netlist.f \
		scripts/reset_tb.sv --top reset_tb +subject=$(OWN_STAGE_dpd_top)-netlist || status=1; exit $$status

# LATENCY ON THE NETLIST
# A marker sample on both antennas, timed from the west port register to each lane's DAC pins.
own-latency:
	@$(call sim_files,dpd_top)
	@$(RUN_CHECK) $(OWN_BUILD)/dpd_top/latency.log $(OWN_SIM) -f $(OWN_BUILD)/dpd_top/sim/netlist.f \
		scripts/latency_tb.sv --top latency_tb +subject=$(OWN_STAGE_dpd_top)-netlist

.PHONY: own-reset own-latency
