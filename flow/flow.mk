# Flow through synthesis, floorplan and global placement for dpd_branch and dpd_top.
# Each stage is redone when the content of its inputs or settings changes (flow/hash_inputs.sh).

FLOW_BUILD ?= build/flow
LEVELS := dpd_branch dpd_top
export SIGNOFF_MODE ?= func

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VTS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export CELL_LIBS := $(call cell_libs,SS)
export PLATFORM_SETRC := $(PLATFORM_DIR)/setRC.tcl
export PLATFORM_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Flops with no scan twin, latches, and cells the router handles badly stay out of the netlist.
# The flop with asynchronous set and clear stays usable for the reset synchronisers alone, which
# scan mode bypasses; the floorplan stops on any other flop that has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# CONFIGURATION
# taps3 is the three-tap block. A derivative has its own design descriptions and sign-off
# configurations (NAME_CONFIG.json, NAME_CONFIG.toml) and its own outline, macro rows, pin
# spans and tree settings (flow/config/CONFIG.tcl), read by the same scripts.
CONFIG ?= taps3
CONFIGS := taps3 taps2
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is $(CONFIG), not one of $(CONFIGS))
endif
CONFIG_SUFFIX := $(if $(filter taps3,$(CONFIG)),,_$(CONFIG))
CONFIG_SETTINGS := $(wildcard flow/config/$(CONFIG).tcl)
export FLOW_CONFIG := $(CONFIG)
signoff_config = signoff/$(1)$(CONFIG_SUFFIX).toml

# DESIGNS
# File lists and defines come from designs/NAME.json; RTL_FILES_NAME on the command line replaces one.
design_json = designs/$(1)$(CONFIG_SUFFIX).json
design_key = $(if $(wildcard $(call design_json,$(1))),$(shell python3 flow/design_files.py $(call design_json,$(1)) $(2)))
RTL_FILES_dpd_branch ?= $(call design_key,dpd_branch,files)
RTL_FILES_dpd_top ?= $(call design_key,dpd_top,files)
RTL_INCLUDES_dpd_branch ?= $(call design_key,dpd_branch,inc)
RTL_INCLUDES_dpd_top ?= $(call design_key,dpd_top,inc)
RTL_DEFINES_dpd_branch ?= $(call design_key,dpd_branch,defines)
RTL_DEFINES_dpd_top ?= $(call design_key,dpd_top,defines)

# Table taps of the configuration, as its RTL defines them.
TAPS := $(or $(patsubst DPD_TAPS=%,%,$(filter DPD_TAPS=%,$(RTL_DEFINES_dpd_branch))),3)
export TAPS

EQUIV_CLOCKS_dpd_branch := core_clk
EQUIV_CLOCKS_dpd_top := core_clk,fb_clk0,fb_clk1,hclk
# Test controls held in the functional comparison.
EQUIV_HELD_dpd_branch := scan_en
EQUIV_HELD_dpd_top := scan_en scan_mode
# Cells narrower than about two pixels are not drawn, so the top's picture is wider.
IMAGE_WIDTH_dpd_branch := 1600
IMAGE_WIDTH_dpd_top := 2800
MACROS_dpd_branch := fakeregfile_128x64
MACROS_dpd_top := fakeram_256x128 fakeram7_256x256
BRANCH_VIEWS := $(FLOW_BUILD)/dpd_branch/views
BRANCH_FINAL_VIEWS := $(FLOW_BUILD)/dpd_branch/final_views
BRANCH_GDS := $(FLOW_BUILD)/dpd_branch/final/dpd_branch.gds
BLACKBOXES_dpd_branch :=
BLACKBOXES_dpd_top := dpd_branch
# The top is synthesized against the placed partition's timing model, and laid out with the
# routed partition's views.
SYNTH_PARTITION_LIBS_dpd_top := $(BRANCH_VIEWS)/dpd_branch_SS.lib
PARTITION_LEFS_dpd_top := $(BRANCH_FINAL_VIEWS)/dpd_branch.lef
PARTITION_LIBS_dpd_top := $(BRANCH_FINAL_VIEWS)/dpd_branch_SS.lib
PARTITION_LIBS_FAST_dpd_top := $(BRANCH_FINAL_VIEWS)/dpd_branch_FF.lib
PARTITION_GDS_dpd_top := $(BRANCH_GDS)

macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)

include tools/tools.mk

COMMON_SCRIPTS := flow/load.tcl flow/settings.tcl $(CONFIG_SETTINGS) flow/scan.tcl tools/tools.mk tools/pnr_hooks.tcl
floorplan_scripts = $(COMMON_SCRIPTS) flow/pins.tcl flow/spares.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pdn_$(1).tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/place.tcl flow/spares.tcl flow/report.tcl flow/path_units.py

# Environment of one level's stages.
level_env = DESIGN=$(1) \
	DESIGN_BUILD=$(FLOW_BUILD)/$(1) \
	DESIGN_SDC=constraints/$(1).sdc \
	MACRO_LEFS="$(call macro_lefs,$(1)) $(PARTITION_LEFS_$(1))" \
	MACRO_LIBS="$(call macro_libs,$(1)) $(PARTITION_LIBS_$(1))"

# STAGE RULES
define level_rules
# SYNTHESIS
$(FLOW_BUILD)/$(1)/synth.sha: FORCE
	@flow/hash_inputs.sh $$@ "$$(DONT_USE) $$(SYNTH_EFFORT) $$(SYNTH_LEAK_PRICE) $$(VTS)$$(if $$(RTL_DEFINES_$(1)), $$(RTL_DEFINES_$(1)))" \
		$$(RTL_FILES_$(1)) constraints/$(1).sdc $$(SYNTH_SCRIPT) tools/tools.mk \
		$$(wildcard $$(SYNTH_PARTITION_LIBS_$(1)))

$(FLOW_BUILD)/$(1)/synth/synth.v: $(FLOW_BUILD)/$(1)/synth.sha
	@test -n "$$(RTL_FILES_$(1))" || { echo "no RTL files for $(1): $$(call design_json,$(1)) or RTL_FILES_$(1)"; exit 1; }
	mkdir -p $(FLOW_BUILD)/$(1)/synth
	@SYNTH_TOP=$(1) SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth \
	SYNTH_CELL_LIBS="$$(CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$$(call macro_libs,$(1)) $$(wildcard $$(SYNTH_PARTITION_LIBS_$(1)))" \
	SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$(call macro_lefs,$(1))" \
	SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_FILES="$$(RTL_FILES_$(1))" SYNTH_INCLUDES="$$(RTL_INCLUDES_$(1))" SYNTH_DEFINES="$$(RTL_DEFINES_$(1))" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=/opt/signoff \
	$$(SYNTH_RUN) > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/synth/synth.log; exit 1; }
	python3 flow/cell_report.py $(FLOW_BUILD)/$(1)/synth/synth.v $(FLOW_BUILD)/$(1)/synth/cells.txt \
		> $(FLOW_BUILD)/$(1)/synth/summary.txt
	cat $(FLOW_BUILD)/$(1)/synth/summary.txt

synth-$(1): $(FLOW_BUILD)/$(1)/synth/synth.v

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(FLOW_BUILD)/$(1)/floorplan.sha: $(FLOW_BUILD)/$(1)/synth/synth.v FORCE
	@flow/hash_inputs.sh $$@ "$$(TAPS) $$(DONT_USE)" $(FLOW_BUILD)/$(1)/synth/synth.v \
		constraints/$(1).sdc $$(call floorplan_scripts,$(1)) $$(wildcard $$(PARTITION_LEFS_$(1)) $$(PARTITION_LIBS_$(1)))

$(FLOW_BUILD)/$(1)/floorplan/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.sha
	mkdir -p $(FLOW_BUILD)/$(1)/floorplan
	@$$(call level_env,$(1)) STAGE_DIR=$(FLOW_BUILD)/$(1)/floorplan \
	SYNTH_NETLIST=$(FLOW_BUILD)/$(1)/synth/synth.v \
	$$(PNR_RUN) flow/floorplan.tcl > $(FLOW_BUILD)/$(1)/floorplan/floorplan.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/$(1)/floorplan/floorplan.log; exit 1; }
	grep -E "^(floorplan|utilization|check)" $(FLOW_BUILD)/$(1)/floorplan/floorplan.log || true

floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb

# GLOBAL PLACEMENT, SCAN STITCHING AND TIMING
$(FLOW_BUILD)/$(1)/place.sha: $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb FORCE
	@flow/hash_inputs.sh $$@ "$$(PLACE_DENSITY)" $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb \
		constraints/$(1).sdc $$(PLACE_SCRIPTS)

$(FLOW_BUILD)/$(1)/place/place.odb: $(FLOW_BUILD)/$(1)/place.sha
	mkdir -p $(FLOW_BUILD)/$(1)/place
	@$$(call level_env,$(1)) STAGE_DIR=$(FLOW_BUILD)/$(1)/place \
	FLOORPLAN_DB=$(FLOW_BUILD)/$(1)/floorplan/floorplan.odb \
	$$(PNR_RUN) flow/place.tcl > $(FLOW_BUILD)/$(1)/place/place.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/$(1)/place/place.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/place/summary.txt
	@echo "worst setup slack by unit before timing repair:"
	@python3 flow/path_units.py $(FLOW_BUILD)/$(1)/place/setup_ends_before_repair.txt
	@echo "worst setup slack by unit at placement:"
	@python3 flow/path_units.py $(FLOW_BUILD)/$(1)/place/setup_ends.txt

place-$(1): $(FLOW_BUILD)/$(1)/place/place.odb

# LAYOUT PICTURE
$(FLOW_BUILD)/$(1)/place/$(1).png: $(FLOW_BUILD)/$(1)/place/place.odb
	@$$(call level_env,$(1)) LAYOUT_DEF=$(FLOW_BUILD)/$(1)/place/place.def IMAGE=$$@ IMAGE_WIDTH=$$(IMAGE_WIDTH_$(1)) \
	QT_QPA_PLATFORM=offscreen $$(OPENROAD_RUN) flow/picture.tcl > $(FLOW_BUILD)/$(1)/place/picture.log 2>&1

picture-$(1): $(FLOW_BUILD)/$(1)/place/$(1).png
	mkdir -p $$(IMAGE_DIR)
	cp $$< $$(IMAGE_DIR)/$(1)$$(CONFIG_SUFFIX)_placed.png

.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
# Abstract and SS, TT and FF timing models of the placed partition, written without the
# input driving cell, which the model would count into every arc.
$(BRANCH_VIEWS)/views.sha: $(FLOW_BUILD)/dpd_branch/place/place.odb FORCE
	@flow/hash_inputs.sh $@ "" $(FLOW_BUILD)/dpd_branch/place/place.odb constraints/dpd_branch.sdc \
		$(COMMON_SCRIPTS) flow/views.tcl

$(BRANCH_VIEWS)/dpd_branch.lef: $(BRANCH_VIEWS)/views.sha
	@mkdir -p $(BRANCH_VIEWS)
	@for corner in SS TT FF; do \
		$(call level_env,dpd_branch) STAGE_DIR=$(BRANCH_VIEWS) SDC_NO_DRIVERS=1 VIEW_CORNER=$${corner} \
		CELL_LIBS="$(call cell_libs,$${corner})" PLACED_DB=$(FLOW_BUILD)/dpd_branch/place/place.odb \
		$(PNR_RUN) flow/views.tcl > $(BRANCH_VIEWS)/views_$${corner}.log 2>&1 \
			|| { tail -30 $(BRANCH_VIEWS)/views_$${corner}.log; exit 1; }; \
	done

$(BRANCH_VIEWS)/dpd_branch_SS.lib $(BRANCH_VIEWS)/dpd_branch_TT.lib $(BRANCH_VIEWS)/dpd_branch_FF.lib: $(BRANCH_VIEWS)/dpd_branch.lef

views-dpd_branch: $(BRANCH_VIEWS)/dpd_branch.lef
$(FLOW_BUILD)/dpd_top/synth.sha: $(BRANCH_VIEWS)/dpd_branch.lef
$(FLOW_BUILD)/dpd_top/floorplan.sha: $(BRANCH_FINAL_VIEWS)/dpd_branch.lef


.PHONY: views-dpd_branch FORCE
FORCE:

# CHECKS OF A PLACED LEVEL
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply or an illegal cell.
define check_rules
check-place-$(1): $(FLOW_BUILD)/$(1)/place/place.odb
	@mkdir -p $(FLOW_BUILD)/$(1)/checks
	@$$(call level_env,$(1)) STAGE_DIR=$(FLOW_BUILD)/$(1)/checks PLACED_DB=$(FLOW_BUILD)/$(1)/place/place.odb \
	$$(PNR_RUN) flow/checks.tcl > $(FLOW_BUILD)/$(1)/checks/checks.log 2>&1; status=$$$$?; \
	cat $(FLOW_BUILD)/$(1)/checks/checks.txt 2>/dev/null; \
	if grep -E "$$(UNMATCHED_PATTERN)" $(FLOW_BUILD)/$(1)/checks/checks.log; then \
		echo "constraints        FAIL a constraint matches nothing"; exit 1; fi; \
	echo "constraints        ok every constraint matches"; \
	test $$$$status -eq 0 || { tail -5 $(FLOW_BUILD)/$(1)/checks/checks.log; exit 1; }

.PHONY: check-place-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# FLOORPLAN AND SCAN TARGETS OF A PLACED LEVEL
define floorplan_check_rules
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/place/place.odb
	@$$(call level_env,$(1)) LEVEL=$(1) DEF=$(FLOW_BUILD)/$(1)/place/place.def \
	$$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/place/check_floorplan.log 2>&1; status=$$$$?; \
	grep -E "^[a-z_]+ +(ok|FAIL) |^check_floorplan" $(FLOW_BUILD)/$(1)/place/check_floorplan.log; exit $$$$status

.PHONY: check-floorplan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level))))

# The check must fail on a floorplan with facing macro pins, a turned macro and pins on wrong edges.
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/cases
	@if $(call level_env,dpd_branch) LEVEL=dpd_branch DEF=tests/cases/floorplan_bad_branch.def \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/cases/floorplan_bad_branch.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E "FAIL" $(FLOW_BUILD)/cases/floorplan_bad_branch.log
	@echo "check_floorplan failed the bad floorplan, as it must"

# CONTINUOUS INTEGRATION
# The partition through global placement with its checks and its floorplan and scan targets.
ci-flow: check-place-dpd_branch check-floorplan-dpd_branch check-floorplan-bad

.PHONY: check-floorplan-bad ci-flow

# CLOCK TREE, ROUTING AND FILL
# Each stage reads the one before at both corners, SS for setup and FF for hold, and keeps its
# database, DEF and reports in its own folder.
POST_SCRIPTS := $(COMMON_SCRIPTS) flow/corners.tcl flow/report_stage.tcl
STAGE_SCRIPTS_cts = flow/cts.tcl flow/clock.tcl flow/cts_$(1).tcl
STAGE_SCRIPTS_grt = flow/global_route.tcl
STAGE_SCRIPTS_route = flow/detail_route.tcl
STAGE_SCRIPTS_final = flow/finish.tcl
STAGE_INPUT_cts = PLACED_DB=$(FLOW_BUILD)/$(1)/place/place.odb
STAGE_INPUT_grt = CTS_DB=$(FLOW_BUILD)/$(1)/cts/cts.odb
STAGE_INPUT_route = GRT_DB=$(FLOW_BUILD)/$(1)/grt/grt.odb
STAGE_INPUT_final = ROUTED_DB=$(FLOW_BUILD)/$(1)/route/route.odb
STAGE_BEFORE_cts = place
STAGE_BEFORE_grt = cts
STAGE_BEFORE_route = grt
STAGE_BEFORE_final = route
POST_STAGES := cts grt route final

corner_env = $(call level_env,$(1)) \
	CELL_LIBS_SLOW="$(call cell_libs,SS)" CELL_LIBS_FAST="$(call cell_libs,FF)" \
	MACRO_LIBS_SLOW="$(call macro_libs,$(1)) $(PARTITION_LIBS_$(1))" \
	MACRO_LIBS_FAST="$(call macro_libs,$(1)) $(or $(PARTITION_LIBS_FAST_$(1)),)"

define post_stage_rule
$(FLOW_BUILD)/$(1)/$(2).sha: $(FLOW_BUILD)/$(1)/$(STAGE_BEFORE_$(2))/$(STAGE_BEFORE_$(2)).odb FORCE
	@flow/hash_inputs.sh $$@ "$$(DONT_USE)" $(FLOW_BUILD)/$(1)/$(STAGE_BEFORE_$(2))/$(STAGE_BEFORE_$(2)).odb \
		constraints/$(1).sdc $$(POST_SCRIPTS) $$(call STAGE_SCRIPTS_$(2),$(1)) \
		$$(wildcard $$(PARTITION_LEFS_$(1)) $$(PARTITION_LIBS_$(1)) $$(PARTITION_LIBS_FAST_$(1)))

$(FLOW_BUILD)/$(1)/$(2)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sha
	mkdir -p $(FLOW_BUILD)/$(1)/$(2)
	@$$(call corner_env,$(1)) STAGE_DIR=$(FLOW_BUILD)/$(1)/$(2) $$(call STAGE_INPUT_$(2),$(1)) \
	$$(PNR_RUN) flow/$$(firstword $$(notdir $$(call STAGE_SCRIPTS_$(2),$(1)))) > $(FLOW_BUILD)/$(1)/$(2)/$(2).log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/$(2)/$(2)_summary.txt 2>/dev/null || true

$(2)-$(1): $(FLOW_BUILD)/$(1)/$(2)/$(2).odb

.PHONY: $(2)-$(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(POST_STAGES),$(eval $(call post_stage_rule,$(level),$(stage)))))

# The routed database of each level is final.odb in final/; the DEF beside it is what sign-off reads.
$(foreach level,$(LEVELS),$(eval $(FLOW_BUILD)/$(level)/final/final.def: $(FLOW_BUILD)/$(level)/final/final.odb))

# GDS
# KLayout merges the kit's cell layouts and the partition's GDS into the routed DEF. The
# table SRAMs have no layout, so their cells stay empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

define gds_rule
$(FLOW_BUILD)/$(1)/final/$(1).gds: $(FLOW_BUILD)/$(1)/final/final.odb flow/gds.py $(PARTITION_GDS_$(1))
	$$(PYTHON_EXE) flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_BUILD)/$(1)/final/final.def $$@ \
		--lefs $$(TECH_LEF) $$(CELL_LEFS) $$(call macro_lefs,$(1)) $(PARTITION_LEFS_$(1)) \
		--cells $$(CELL_GDS) --blocks $(PARTITION_GDS_$(1)) --allow-empty '$$(GDS_ALLOW_EMPTY)' \
		> $(FLOW_BUILD)/$(1)/final/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/final/gds.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/final/gds.log

gds-$(1): $(FLOW_BUILD)/$(1)/final/$(1).gds

.PHONY: gds-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# ROUTED PARTITION VIEWS FOR THE TOP
# Abstract and SS, TT and FF timing models of the routed partition on extracted wires, one
# corner a session, written without the input driving cell.
$(BRANCH_FINAL_VIEWS)/views.sha: $(FLOW_BUILD)/dpd_branch/final/final.odb FORCE
	@flow/hash_inputs.sh $@ "" $(FLOW_BUILD)/dpd_branch/final/final.odb constraints/dpd_branch.sdc \
		$(COMMON_SCRIPTS) flow/views.tcl

$(BRANCH_FINAL_VIEWS)/dpd_branch.lef: $(BRANCH_FINAL_VIEWS)/views.sha
	@mkdir -p $(BRANCH_FINAL_VIEWS)
	@for corner in SS TT FF; do \
		$(call level_env,dpd_branch) STAGE_DIR=$(BRANCH_FINAL_VIEWS) SDC_NO_DRIVERS=1 VIEW_CORNER=$${corner} \
		CELL_LIBS="$(call cell_libs,$${corner})" ROUTED_DB=$(FLOW_BUILD)/dpd_branch/final/final.odb \
		$(PNR_RUN) flow/views.tcl > $(BRANCH_FINAL_VIEWS)/views_$${corner}.log 2>&1 \
			|| { tail -30 $(BRANCH_FINAL_VIEWS)/views_$${corner}.log; exit 1; }; \
	done
	@grep -h -A2 "^Clock core_clk" $(BRANCH_FINAL_VIEWS)/latency_*.txt | head -20

$(BRANCH_FINAL_VIEWS)/dpd_branch_SS.lib $(BRANCH_FINAL_VIEWS)/dpd_branch_TT.lib $(BRANCH_FINAL_VIEWS)/dpd_branch_FF.lib: \
	$(BRANCH_FINAL_VIEWS)/dpd_branch.lef

final-views-dpd_branch: $(BRANCH_FINAL_VIEWS)/dpd_branch.lef

.PHONY: final-views-dpd_branch

# PICTURES OF THE ROUTED LEVELS
# Pictures go into doc/images, a derivative's with its name; the derivative's copy of the tree
# is given the main tree's folder (make taps2-picture-routed-LEVEL IMAGE_DIR=$PWD/doc/images).
IMAGE_DIR ?= doc/images
IMAGE_LAYERS_dpd_branch := M2 M3 M5
IMAGE_LAYERS_dpd_top := M5 M6 M7
ROUTED_IMAGE_WIDTH_dpd_branch := 1200
ROUTED_IMAGE_WIDTH_dpd_top := 2000

define routed_picture_rule
$(FLOW_BUILD)/$(1)/final/$(1).png: $(FLOW_BUILD)/$(1)/final/final.odb flow/picture.tcl
	@$$(call level_env,$(1)) LAYOUT_DEF=$(FLOW_BUILD)/$(1)/final/final.def IMAGE=$$@ IMAGE_WIDTH=$$(ROUTED_IMAGE_WIDTH_$(1)) \
	IMAGE_LAYERS="$$(IMAGE_LAYERS_$(1))" HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen $$(OPENROAD_RUN) flow/picture.tcl \
		> $(FLOW_BUILD)/$(1)/final/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/final/picture.log; exit 1; }

picture-routed-$(1): $(FLOW_BUILD)/$(1)/final/$(1).png
	mkdir -p $$(IMAGE_DIR)
	cp $$< $$(IMAGE_DIR)/$(1)$$(CONFIG_SUFFIX)_routed.png

.PHONY: picture-routed-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call routed_picture_rule,$(level))))

# PICTURES OF THE SPARE CELLS
# Each routed level with its spare cells marked, and a close-up of group 00 with the wires of
# every layer that a metal-only change may use.
SPARE_LAYERS_dpd_branch := M1 M2 M3 M4 M5
SPARE_LAYERS_dpd_top := M1 M2 M3 M4 M5 M6 M7

define spare_picture_rule
spare-picture-$(1): $(FLOW_BUILD)/$(1)/final/final.odb
	@mkdir -p $(FLOW_BUILD)/$(1)/spares
	@$$(call level_env,$(1)) LAYOUT_DEF=$(FLOW_BUILD)/$(1)/final/final.def ECO_CELLS='spare_*' CLOSE_UP_CELLS='spare_g00_*' \
	ECO_MARGIN=4 IMAGE=$(FLOW_BUILD)/$(1)/spares/$(1)_spares.png CLOSE_UP=$(FLOW_BUILD)/$(1)/spares/$(1)_spares_close_up.png \
	IMAGE_WIDTH=$$(ROUTED_IMAGE_WIDTH_$(1)) IMAGE_LAYERS="$$(SPARE_LAYERS_$(1))" QT_QPA_PLATFORM=offscreen \
	$$(OPENROAD_RUN) scripts/eco_picture.tcl > $(FLOW_BUILD)/$(1)/spares/picture.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/spares/picture.log; exit 1; }
	@grep '^eco picture' $(FLOW_BUILD)/$(1)/spares/picture.log
	mkdir -p $$(IMAGE_DIR)
	cp $(FLOW_BUILD)/$(1)/spares/$(1)_spares.png $$(IMAGE_DIR)/$(1)$$(CONFIG_SUFFIX)_spares.png
	cp $(FLOW_BUILD)/$(1)/spares/$(1)_spares_close_up.png $$(IMAGE_DIR)/$(1)$$(CONFIG_SUFFIX)_spares_close_up.png

.PHONY: spare-picture-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call spare_picture_rule,$(level))))

include flow/handoff.mk

# SIGN-OFF OF EVERY LEVEL
# Both levels from their sources to GDS, then the sign-off command on each, the partition first,
# since the top's levels check reads the partition's run; the top's bump feed points must match
# its routed grid first. The project's own checks and the spare cell reports follow.
SIGNOFF_RUNS := build/signoff-runs

signoff-config:
	$(MAKE) gds-dpd_branch final-views-dpd_branch gds-dpd_top handoff
	@status=0; \
	$(SIGNOFF) run $(call signoff_config,dpd_branch) --out $(SIGNOFF_RUNS)/dpd_branch || status=1; \
	$(MAKE) bumps-check || status=1; \
	$(SIGNOFF) run $(call signoff_config,dpd_top) --out $(SIGNOFF_RUNS)/dpd_top || status=1; \
	$(MAKE) own-checks-dpd_branch own-checks-dpd_top || status=1; \
	$(MAKE) spares-dpd_branch spares-dpd_top || status=1; \
	exit $$status

.PHONY: signoff-config
