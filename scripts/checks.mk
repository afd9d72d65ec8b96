# OWN CHECKS
# What the sign-off command leaves to the project: flat timing across the hierarchy, the clock tree
# to every flop, the DAC and observation windows, the SLVT share, floorplan figures, and
# simulations of the netlists. Each check runs on a level's routed layout when it exists, and on
# the placed one until then. Include this file after flow/flow.mk.

OWN_BUILD ?= build/own
OWN_THREADS ?= 4
STA_BIN ?= sta
ROUTE_STAGE ?= route
OWN_CORNERS ?= SS FF
OWN_MODES ?= func shift
export OWN_TIMEOUT ?= 1800

RUN_CHECK := scripts/run_check.sh
OWN_STA = $(STA_BIN) -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_OPENROAD = $(OPENROAD_BIN) -no_init -no_splash -threads $(OWN_THREADS) -exit

# LAYOUT OF EACH LEVEL
# The routed stage is taken once its DEF exists. Any of these can be set on the command line.
own_stage = $(if $(wildcard $(FLOW_BUILD)/$(1)/$(ROUTE_STAGE)/$(ROUTE_STAGE).def),$(ROUTE_STAGE),place)
define own_layout
OWN_STAGE_$(1) ?= $$(call own_stage,$(1))
OWN_DEF_$(1) ?= $(FLOW_BUILD)/$(1)/$$(OWN_STAGE_$(1))/$$(OWN_STAGE_$(1)).def
OWN_NETLIST_$(1) ?= $(FLOW_BUILD)/$(1)/$$(OWN_STAGE_$(1))/$$(OWN_STAGE_$(1)).v
OWN_SPEF_$(1) ?= $$(if $$(filter place,$$(OWN_STAGE_$(1))),$(OWN_BUILD)/$(1)/place.spef,$(FLOW_BUILD)/$(1)/$$(OWN_STAGE_$(1))/$$(OWN_STAGE_$(1)).spef)
endef
$(foreach level,$(LEVELS),$(eval $(call own_layout,$(level))))

# A placed layout has no clock tree, so its clocks stay ideal in flat timing.
own_tree = $(if $(filter place,$(OWN_STAGE_$(1))),0,1)
own_layout_note = @echo "$(1): $(OWN_STAGE_$(1)) layout $(OWN_DEF_$(1))"

# ESTIMATED PARASITICS OF A PLACED LEVEL
$(OWN_BUILD)/%/place.spef: $(FLOW_BUILD)/%/place/place.def
	@mkdir -p $(@D)
	@$(call level_env,$*) DEF=$< SPEF=$@ $(OWN_OPENROAD) scripts/estimate_spef.tcl > $(@D)/estimate_spef.log 2>&1 \
		|| { tail -5 $(@D)/estimate_spef.log; exit 1; }

# FLAT TIMING ACROSS THE HIERARCHY
# Both netlists linked, each level's parasitics, the top's SDC, one corner a session.
corner_libs = $(call cell_libs,$(1)) $(call macro_libs,dpd_branch) $(call macro_libs,dpd_top)
FLAT_INPUTS = $(OWN_NETLIST_dpd_branch) $(OWN_NETLIST_dpd_top) $(OWN_SPEF_dpd_branch) $(OWN_SPEF_dpd_top)
FLAT_SDC ?= constraints/dpd_top.sdc
flat_env = CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	BRANCH_NETLIST=$(OWN_NETLIST_dpd_branch) TOP_NETLIST=$(OWN_NETLIST_dpd_top) \
	BRANCH_SPEF=$(OWN_SPEF_dpd_branch) TOP_SPEF=$(OWN_SPEF_dpd_top) TOP_SDC=$(FLAT_SDC) \
	CLOCK_TREE_BUILT=$(call own_tree,dpd_top) REPORT_DIR=$(OWN_BUILD)/dpd_top/reports

own-flat-timing: $(FLAT_INPUTS)
	$(call own_layout_note,dpd_branch)
	$(call own_layout_note,dpd_top)
	@status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		$(flat_env) SIGNOFF_MODE=$${mode} PROPAGATED_CLOCKS=$(call own_tree,dpd_top) \
		$(RUN_CHECK) $(OWN_BUILD)/dpd_top/flat_timing_$${mode}_$${corner}.log $(OWN_STA) scripts/flat_timing.tcl \
		|| status=1; done; done; exit $$status

.PHONY: own-flat-timing
