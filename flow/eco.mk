# ECO OF THE RELEASED LAYOUTS
# A revision made as an ECO on the released routed databases. Its source changes are patches in
# eco/, applied in the order of eco/series to a copy of the tree, so that the release's own
# sources stay as they are and still rebuild its databases. The copy is a project of its own: the
# ECO's layouts, views and sign-off runs are in its build folder, where its configurations find them.
# Release 1.2 was made so on release 1.1 (tag release-1.2, where its patches stay). Release 2.1 was
# made on release 2.0 in the metal layers alone, from the top's spare cells, the partition staying
# release 2.0's (tag release-2.1, where its patches stay). Release 3.0's sources hold release 2.1's
# function and eco/series is empty: the hashes, edits and register lists below are still release
# 2.1's, kept as the form for the next change, and only the tag release-2.1 rebuilds their inputs.
ECO_TREE := build/eco/tree
ECO_DIR := $(ECO_TREE)/build
ECO_BUILD := $(ECO_DIR)/flow
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series 2>/dev/null))
RELEASE_BUILD ?= build/flow

eco_files = $(addprefix $(ECO_TREE)/,$(shell python3 flow/design_files.py $(ECO_TREE)/designs/$(1).json files 2>/dev/null))

# The ECO's flow runs in a make of its own, with the copy's RTL and the ECO's build folder. The
# top's synthesis reads the release's placed partition model, which is held as it stands.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) OWN_BUILD=$(ECO_DIR)/own HANDOFF=$(ECO_DIR)/handoff \
	RTL_FILES_dpd_branch="$(call eco_files,dpd_branch)" RTL_FILES_dpd_top="$(call eco_files,dpd_top)" \
	BRANCH_VIEWS=$(RELEASE_BUILD)/dpd_branch/views -o $(RELEASE_BUILD)/dpd_branch/views/views.sha

# THE WHOLE ECO
# From a clean clone: the release's databases from its sources, held to their recorded hashes,
# the patched copy, the ECO, sign-off of both ECO configurations, the own checks on the ECO
# layouts and the revision's hand-off views. Every step runs, and a failed one fails the whole.
eco:
	$(MAKE) gds-dpd_branch final-views-dpd_branch gds-dpd_top
	$(MAKE) eco-release-check
	$(MAKE) eco-tree
	$(MAKE) eco-flow
	@status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-spares-masks || status=1; \
	$(MAKE) eco-handoff || status=1; \
	exit $$status

# PATCHED COPY OF THE TREE
eco-tree:
	@scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)

# RELEASE DATABASES
# The ECO starts from release 2.0's routed layouts, which the release's sources rebuild byte for
# byte (release 2.0 run record).
RELEASE_DEF_SHA256_dpd_branch := 056131791569e06833262a4125cde77d88298b82ad9bb1a0b8c3cc672b8f177a
RELEASE_DEF_SHA256_dpd_top := 917939bc223e56c5259f89bea9a70df929e242f462b539c894d14510c6e8f044

eco-release-check:
	@status=0; for level in $(LEVELS); do \
		case $$level in dpd_branch) want=$(RELEASE_DEF_SHA256_dpd_branch);; *) want=$(RELEASE_DEF_SHA256_dpd_top);; esac; \
		have=$$(sha256sum < $(RELEASE_BUILD)/$$level/final/final.def | cut -d' ' -f1) || have=none; \
		if [ "$$have" = "$$want" ]; then echo "eco: $$level release DEF $$have, as recorded"; \
		else echo "eco: $$level release DEF $$have, not the recorded $$want"; status=1; fi; done; exit $$status

.PHONY: eco-release-check

# DESIGN AND BENCH OF THE REVISION
# For continuous integration: the patched sources and bench, judged by each ECO configuration.
ECO_FUNCTION_CHECKS ?= design,bench

eco-function-%: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/$*_eco.toml --only $(ECO_FUNCTION_CHECKS) --out build/check/$*-function

# ECO STAGE
# The top starts from its released routed database and writes the ECO revision's database, DEF
# and netlists into final/, where the release's view, GDS and report rules find them.
ECO_SCRIPTS := $(POST_SCRIPTS) flow/eco.tcl
ECO_LEVELS := dpd_top

define eco_stage_rule
$(FLOW_BUILD)/$(1)/eco.sha: FORCE
	@test -f $(RELEASE_BUILD)/$(1)/final/final.odb || { echo "no released database of $(1)"; exit 1; }
	@flow/hash_inputs.sh $$@ "$$(DONT_USE)" $(RELEASE_BUILD)/$(1)/final/final.odb constraints/$(1).sdc \
		$$(ECO_SCRIPTS) flow/eco_$(1).tcl $$(wildcard $$(PARTITION_LEFS_$(1)) $$(PARTITION_LIBS_$(1)) $$(PARTITION_LIBS_FAST_$(1)))

$(FLOW_BUILD)/$(1)/eco/eco.done: $(FLOW_BUILD)/$(1)/eco.sha
	mkdir -p $(FLOW_BUILD)/$(1)/eco $(FLOW_BUILD)/$(1)/final
	rm -f $(FLOW_BUILD)/$(1)/final/*
	cp $(RELEASE_BUILD)/$(1)/final/final.def $(FLOW_BUILD)/$(1)/eco/start.def
	@$$(call corner_env,$(1)) STAGE_DIR=$(FLOW_BUILD)/$(1)/eco FINAL_DIR=$(FLOW_BUILD)/$(1)/final \
	RELEASE_DB=$(RELEASE_BUILD)/$(1)/final/final.odb \
	$$(PNR_RUN) flow/eco_$(1).tcl > $(FLOW_BUILD)/$(1)/eco/eco.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/$(1)/eco/eco.log; exit 1; }
	@grep -E "^eco:" $(FLOW_BUILD)/$(1)/eco/eco.log
	@cat $(FLOW_BUILD)/$(1)/eco/eco_summary.txt
	touch $$@

eco-stage-$(1): $(FLOW_BUILD)/$(1)/eco/eco.done

.PHONY: eco-stage-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage_rule,$(level))))

# The partition is release 2.0's: its routed database, netlists and synthesis are copied, and its
# views and GDS are written again from them.
RELEASE_PARTITION_FILES := final/final.odb final/final.def final/final.v final/final_pg.v synth/synth.v

eco-stage-dpd_branch:
	@for file in $(RELEASE_PARTITION_FILES); do \
		test -f $(RELEASE_BUILD)/dpd_branch/$$file || { echo "no released $$file of dpd_branch"; exit 1; }; \
		mkdir -p $(FLOW_BUILD)/dpd_branch/$$(dirname $$file); \
		cmp -s $(RELEASE_BUILD)/dpd_branch/$$file $(FLOW_BUILD)/dpd_branch/$$file \
			|| cp $(RELEASE_BUILD)/dpd_branch/$$file $(FLOW_BUILD)/dpd_branch/$$file; done
	@echo "eco: dpd_branch is release 2.0's, DEF $$(sha256sum < $(FLOW_BUILD)/dpd_branch/final/final.def | cut -d' ' -f1)"

.PHONY: eco-stage-dpd_branch

# The ECO's final databases come from the ECO stage alone, so the flow's own final stage is held.
ECO_HOLD := $(foreach level,$(LEVELS),-o $(ECO_BUILD)/$(level)/final/final.odb -o $(ECO_BUILD)/$(level)/final.sha) \
	-o $(ECO_BUILD)/dpd_branch/synth/synth.v -o $(ECO_BUILD)/dpd_branch/synth.sha

.PHONY: eco-tree

# ECO FLOW
# Synthesis of the patched top, which its equivalence check compares with; the registers whose
# next state it changes against the release's synthesis; the partition as released, with its
# views and GDS; and then the top's ECO.
eco-flow:
	@echo "eco: synthesis of the patched top"; $(ECO_MAKE) synth-dpd_top
	@$(ECO_MAKE) eco-changes-dpd_top
	@echo "eco: partition"; $(ECO_MAKE) eco-stage-dpd_branch
	@$(ECO_MAKE) $(ECO_HOLD) final-views-dpd_branch gds-dpd_branch
	@echo "eco: top"; $(ECO_MAKE) eco-stage-dpd_top
	@$(ECO_MAKE) $(ECO_HOLD) gds-dpd_top

# CHANGED REGISTERS
# The release's synthesis against the patched one, register by register. The list must name
# exactly the registers that the level's ECO script edits.
ECO_EDITS_dpd_top := u_control.response_data[0] u_control.response_data[5] u_control.irq_level \
	u_control.status[5] u_control.irq_enable[5]

define eco_changes_rule
eco-changes-$(1): $(FLOW_BUILD)/$(1)/synth/synth.v
	python3 tools/eco_changes.py $(FLOW_BUILD)/$(1)/changes $(1) $(RELEASE_BUILD)/$(1)/synth/synth.v \
		$(FLOW_BUILD)/$(1)/synth/synth.v $(EQUIV_CLOCKS_$(1)) "$(ECO_EDITS_$(1))" -- $(CELL_LIBS) $(call macro_libs,$(1)) \
		$(if $(filter dpd_top,$(1)),$(BRANCH_VIEWS)/dpd_branch_SS.lib)

.PHONY: eco-changes-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_changes_rule,$(level))))

.PHONY: eco-flow

# SIGN-OFF OF THE ECO REVISION
# From the copy's root, the partition first, into the folder where the top's configuration reads
# the partition's run. The partition's layout is release 2.0's byte for byte, which leaves a
# frozen comparison nothing to compare, so it runs from the release's configuration, with the
# copy's bench. The top's bump feed points must match its ECO layout too.
ECO_SIGNOFF_RUNS := build/signoff-runs
ECO_SIGNOFF_ONLY ?=

eco-signoff:
	@status=0; \
	(cd $(ECO_TREE) && $(SIGNOFF) run signoff/dpd_branch.toml $(ECO_SIGNOFF_ONLY) --out $(ECO_SIGNOFF_RUNS)/dpd_branch) || status=1; \
	$(ECO_MAKE) bumps-check || status=1; \
	(cd $(ECO_TREE) && $(SIGNOFF) run signoff/dpd_top_eco.toml $(ECO_SIGNOFF_ONLY) --out $(ECO_SIGNOFF_RUNS)/dpd_top) || status=1; \
	exit $$status

# OWN CHECKS AND HAND-OFF OF THE REVISION
eco-own-checks:
	@status=0; $(ECO_MAKE) own-checks-dpd_branch || status=1; $(ECO_MAKE) own-checks-dpd_top || status=1; exit $$status

# The spare report of each ECO layout against the release's places, with REVISION 3, and the
# masks of each level against the release's GDS: metal and via layers alone may differ.
ECO_REVISION := 3

eco-spares-masks:
	@status=0; for level in $(LEVELS); do \
		$(ECO_MAKE) spares-$$level REVISION_VALUE=$(ECO_REVISION) \
			SPARES_BASE_$$level=$(RELEASE_BUILD)/$$level/final/final.def || status=1; \
		$(ECO_MAKE) masks-$$level MASKS_BEFORE_$$level=$(RELEASE_BUILD)/$$level/final/$$level.gds || status=1; \
	done; exit $$status

eco-handoff:
	@$(ECO_MAKE) $(ECO_HOLD) handoff
	@$(ECO_MAKE) $(ECO_HOLD) handoff-check

.PHONY: eco eco-signoff eco-own-checks eco-spares-masks eco-handoff

# REPORTS OF THE REVISION
# Lane skew and latency on the ECO's routed layouts; ECO_REPORT_RUN names their runs for the
# documents, into which lane-doc and latency-doc copy the tables (REPORT_BUILD=$(ECO_DIR)/reports).
ECO_REPORT_RUN ?=

eco-reports:
	@$(ECO_MAKE) lane-report latency-report REPORT_BUILD=$(ECO_DIR)/reports REPORT_RUN="$(ECO_REPORT_RUN)"

.PHONY: eco-reports

# PICTURES OF THE ECO
# The routed top with the spares that the ECO took highlighted, and a close-up of the change's
# area with its new nets and the wires of every signal layer.
define eco_picture_rule
eco-picture-$(1):
	@test -s $(FLOW_BUILD)/$(1)/eco/eco_taken.txt || { echo "eco picture: no spare list of $(1)"; exit 1; }
	@$$(call level_env,$(1)) LAYOUT_DEF=$(FLOW_BUILD)/$(1)/final/final.def ECO_CELLS="$$$$(cat $(FLOW_BUILD)/$(1)/eco/eco_taken.txt)" \
	ECO_NETS='eco_*' ECO_MARGIN=3 IMAGE=$(FLOW_BUILD)/$(1)/eco/$(1)_eco.png CLOSE_UP=$(FLOW_BUILD)/$(1)/eco/$(1)_eco_close_up.png \
	CLOSE_UP_NETS=$(FLOW_BUILD)/$(1)/eco/$(1)_eco_nets.png \
	IMAGE_WIDTH=$$(ROUTED_IMAGE_WIDTH_$(1)) IMAGE_LAYERS="$$(SPARE_LAYERS_$(1))" QT_QPA_PLATFORM=offscreen $$(OPENROAD_RUN) scripts/eco_picture.tcl \
		> $(FLOW_BUILD)/$(1)/eco/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/eco/picture.log; exit 1; }
	@grep '^eco picture' $(FLOW_BUILD)/$(1)/eco/picture.log
	mkdir -p doc/images
	cp $(FLOW_BUILD)/$(1)/eco/$(1)_eco.png $(FLOW_BUILD)/$(1)/eco/$(1)_eco_close_up.png $(FLOW_BUILD)/$(1)/eco/$(1)_eco_nets.png doc/images/

.PHONY: eco-picture-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_picture_rule,$(level))))

# BAD CASES
# The change finder must fail on two equal netlists, and the copy must refuse a patch outside the
# sources and the bench.
eco-bad:
	@mkdir -p build/eco/cases
	@if python3 tools/eco_changes.py build/eco/cases/no_change dpd_branch $(RELEASE_BUILD)/dpd_branch/synth/synth.v \
		$(RELEASE_BUILD)/dpd_branch/synth/synth.v core_clk "u_tap.u_round_i.result[0]" -- $(CELL_LIBS) \
		$(call macro_libs,dpd_branch) > build/eco/cases/no_change.log 2>&1; then \
		echo "eco changes: passed two equal netlists"; exit 1; fi
	@tail -1 build/eco/cases/no_change.log; echo "eco changes: failed on two equal netlists, as it must"
	@if scripts/eco_tree.sh build/eco/cases/tree tests/cases/eco_outside_sources.patch > build/eco/cases/outside.log 2>&1; then \
		echo "eco tree: applied a patch outside the sources"; exit 1; fi
	@cat build/eco/cases/outside.log; echo "eco tree: refused a patch outside the sources, as it must"

.PHONY: eco-bad
