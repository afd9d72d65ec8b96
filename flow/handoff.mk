# HAND-OFF VIEWS
# Both levels' views from the routed layouts in $(FLOW_BUILD), with a manifest. The flow's files
# are never prerequisites here, so that a hand-off never starts a flow stage.
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RECORDS = $(HANDOFF_LOGS)/records
# Layout run of each level, as in runs/runs.csv. A new run name writes the views again, so that
# every record names the run it was written from.
HANDOFF_RUN ?= unrecorded
HANDOFF_RUN_dpd_branch ?= $(HANDOFF_RUN)
HANDOFF_RUN_dpd_top ?= $(HANDOFF_RUN)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(COMMON_SCRIPTS) flow/corners.tcl flow/handoff.tcl flow/handoff_sdc.tcl \
	scripts/handoff_parasitics.tcl

routed_db = $(FLOW_BUILD)/$(1)/final/final.odb
branch_views = $(BRANCH_FINAL_VIEWS)/dpd_branch.lef $(foreach corner,$(HANDOFF_CORNERS),$(BRANCH_FINAL_VIEWS)/dpd_branch_$(corner).lib)
handoff_sources_dpd_branch = $(call routed_db,dpd_branch) $(BRANCH_GDS) $(branch_views)
handoff_sources_dpd_top = $(call routed_db,dpd_top) $(FLOW_BUILD)/dpd_top/final/dpd_top.gds $(branch_views)
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(foreach level,$(LEVELS),$(call handoff_views,$(level))) dpd_top_flat.v)

# Manifest record of each file as it is written: level, file, make target, script, source, note,
# commit, state of the work tree and layout run. A configuration built in a copy of the tree names
# the commit and state of the tree it was copied from (SOURCE_COMMIT, SOURCE_STATE).
handoff_record = mkdir -p $(HANDOFF_RECORDS); \
	if [ -n "$(SOURCE_COMMIT)" ]; then commit=$(SOURCE_COMMIT); tree=$(SOURCE_STATE); \
	elif ! commit=$$(git rev-parse HEAD 2>/dev/null); then commit=unknown; tree=unknown; \
	elif [ -n "$$(git status --porcelain)" ]; then tree=dirty; else tree=clean; fi; \
	for file in $(6); do echo "$(1)|$$file|$(2)|$(3)|$(4)|$(5)|$$commit|$$tree|$(HANDOFF_RUN_$(1))" \
		> $(HANDOFF_RECORDS)/$$file.rec; done
# A copied view must not be older than the routed database it was written from.
handoff_fresh = test ! $(1) -ot $(call routed_db,$(2)) || { echo "handoff: $(1) is older than $(call routed_db,$(2))"; exit 1; }

HANDOFF_NOTE_gds_dpd_branch := Copied unchanged.
HANDOFF_NOTE_gds_dpd_top := Copied unchanged. The four partitions are merged from dpd_branch.gds.
HANDOFF_NOTE_netlist := Scan chains stitched. Filler and tap cells are in the GDS only.
HANDOFF_NOTE_spef := Extracted with coupling capacitance. The kit's rule file holds one RC corner, so SS, TT and FF \
	hold the same extraction, and the corner names the cell Liberty it goes with.
HANDOFF_NOTE_sdc := Read on the extracted layout at the slow and fast corners, with clocks propagated and port \
	budgets against the mean register clock arrival.
HANDOFF_NOTE_lef := Signal and supply pins. Every layer the level uses is blocked over its whole area.
HANDOFF_NOTE_lib := Timed on extracted wires without the input driving cell.
HANDOFF_NOTE_branch_views := Copied unchanged from the views the top was laid out with.
HANDOFF_NOTE_flat := dpd_top.v together with the dpd_branch module of its four partition instances.

# Named beside the flow's targets, as make signoff does, the views wait for the layouts.
ifneq ($(filter gds-% final-views-%,$(MAKECMDGOALS)),)
$(HANDOFF_LOGS)/dpd_branch.sha: $(BRANCH_GDS) $(BRANCH_FINAL_VIEWS)/dpd_branch.lef
$(HANDOFF_LOGS)/dpd_top.sha: $(FLOW_BUILD)/dpd_top/final/dpd_top.gds $(BRANCH_FINAL_VIEWS)/dpd_branch.lef
endif

# VIEWS OF EACH LEVEL
define handoff_rules
$(HANDOFF_LOGS)/$(1).sha: FORCE
	@for file in $$(handoff_sources_$(1)); do test -s $$$$file \
		|| { echo "handoff: no $$$$file; make signoff builds it"; exit 1; }; done
	@flow/hash_inputs.sh $$@ "$$(HANDOFF_RUN_$(1))" $$(handoff_sources_$(1)) constraints/$(1).sdc $$(HANDOFF_SCRIPTS)

# GDS
$(HANDOFF)/$(1).gds: $(HANDOFF_LOGS)/$(1).sha
	@$$(call handoff_fresh,$(FLOW_BUILD)/$(1)/final/$(1).gds,$(1))
	cp $(FLOW_BUILD)/$(1)/final/$(1).gds $$@
	@$$(call handoff_record,$(1),gds-$(1),flow/gds.py,$(FLOW_BUILD)/$(1)/final/$(1).gds,$$(HANDOFF_NOTE_gds_$(1)),$(1).gds)

handoff-gds-$(1): $(HANDOFF)/$(1).gds

# NETLIST AND PARASITICS
$(HANDOFF)/$(1).v: $(HANDOFF_LOGS)/$(1).sha
	@$$(call level_env,$(1)) STAGE_DIR=$(HANDOFF) ROUTED_DB=$$(call routed_db,$(1)) \
	$$(PNR_RUN) scripts/handoff_parasitics.tcl > $(HANDOFF_LOGS)/$(1)_parasitics.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_parasitics.log; exit 1; }
	@$$(call handoff_record,$(1),handoff-netlist-$(1),scripts/handoff_parasitics.tcl,$$(call routed_db,$(1)),$$(HANDOFF_NOTE_netlist),$(1).v)
	@$$(call handoff_record,$(1),handoff-netlist-$(1),scripts/handoff_parasitics.tcl,$$(call routed_db,$(1)),$$(HANDOFF_NOTE_spef),\
		$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef))
	@grep -h "RCX-0045" $(HANDOFF_LOGS)/$(1)_parasitics.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1).v

handoff-netlist-$(1): $(HANDOFF)/$(1).v

# CONSTRAINTS OF BOTH MODES
$(HANDOFF)/$(1)_func.sdc: $(HANDOFF_LOGS)/$(1).sha
	@for mode in $(HANDOFF_MODES); do \
		$$(call corner_env,$(1)) STAGE_DIR=$(HANDOFF) SIGNOFF_MODE=$$$${mode} ROUTED_DB=$$(call routed_db,$(1)) \
		$$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$$${mode}_sdc.log 2>&1 \
			|| { tail -20 $(HANDOFF_LOGS)/$(1)_$$$${mode}_sdc.log; exit 1; }; \
	done
	@$$(call handoff_record,$(1),handoff-sdc-$(1),flow/handoff_sdc.tcl,constraints/$(1).sdc $$(call routed_db,$(1)),$$(HANDOFF_NOTE_sdc),\
		$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

$(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(HANDOFF)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)_func.sdc

handoff-sdc-$(1): $(HANDOFF)/$(1)_func.sdc

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib): $(HANDOFF)/$(1).lef

handoff-models-$(1): $(HANDOFF)/$(1).lef

.PHONY: handoff-gds-$(1) handoff-netlist-$(1) handoff-sdc-$(1) handoff-models-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# ABSTRACTS AND TIMING MODELS
# The partition's are the ones the top was laid out with. The top's are written one corner a
# session, against the partition's model of the same corner.
$(HANDOFF)/dpd_branch.lef: $(HANDOFF_LOGS)/dpd_branch.sha
	@for view in $(notdir $(branch_views)); do \
		$(call handoff_fresh,$(BRANCH_FINAL_VIEWS)/$${view},dpd_branch); \
		cp $(BRANCH_FINAL_VIEWS)/$${view} $(HANDOFF)/$${view} || exit 1; done
	@$(call handoff_record,dpd_branch,final-views-dpd_branch,flow/views.tcl,$(BRANCH_FINAL_VIEWS),$(HANDOFF_NOTE_branch_views),\
		$(notdir $(branch_views)))

$(HANDOFF)/dpd_top.lef: $(HANDOFF_LOGS)/dpd_top.sha
	@for corner in $(HANDOFF_CORNERS); do \
		$(call level_env,dpd_top) STAGE_DIR=$(HANDOFF) SDC_NO_DRIVERS=1 VIEW_CORNER=$${corner} \
		CELL_LIBS="$(call cell_libs,$${corner})" \
		MACRO_LIBS="$(call macro_libs,dpd_top) $(BRANCH_FINAL_VIEWS)/dpd_branch_$${corner}.lib" \
		ROUTED_DB=$(call routed_db,dpd_top) \
		$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/dpd_top_$${corner}.log 2>&1 \
			|| { tail -30 $(HANDOFF_LOGS)/dpd_top_$${corner}.log; exit 1; }; \
	done
	@$(call handoff_record,dpd_top,handoff-models-dpd_top,flow/handoff.tcl,$(call routed_db,dpd_top),$(HANDOFF_NOTE_lef),dpd_top.lef)
	@$(call handoff_record,dpd_top,handoff-models-dpd_top,flow/handoff.tcl,$(call routed_db,dpd_top),$(HANDOFF_NOTE_lib),\
		$(foreach corner,$(HANDOFF_CORNERS),dpd_top_$(corner).lib))

# NETLIST OF THE WHOLE BLOCK
$(HANDOFF)/dpd_top_flat.v: $(HANDOFF)/dpd_branch.v $(HANDOFF)/dpd_top.v
	cat $^ > $@
	@$(call handoff_record,dpd_top,handoff-flat,flow/handoff.mk,$(HANDOFF)/dpd_branch.v $(HANDOFF)/dpd_top.v,$(HANDOFF_NOTE_flat),\
		dpd_top_flat.v)

handoff-flat: $(HANDOFF)/dpd_top_flat.v

# MANIFEST
# Files of an earlier hand-off that no rule wrote now are removed, so that the folder holds
# exactly what the manifest lists.
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_VIEWS) FORCE
	@python3 scripts/handoff_manifest.py $(HANDOFF) --records $(HANDOFF_RECORDS) --prune

handoff: $(HANDOFF)/MANIFEST.csv

.PHONY: handoff handoff-flat

# CHECKS OF THE VIEWS
# Each view is opened by a tool other than the one that wrote it: GDS and LEF by KLayout, the
# netlists, models, constraints and parasitics by the timer. A check fails on a missing file, a
# crash, a time-out, an empty result, or any warning or error of the readers other than the
# kit's own Liberty warning 1212 (a timing group on an output pin, which the timer passes by).
STA_BIN ?= sta
HANDOFF_CHECK_THREADS ?= 2
HANDOFF_STA = $(STA_BIN) -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit
HANDOFF_CHECK_LOGS = $(HANDOFF_LOGS)/checks
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_JOBS ?= 4
HANDOFF_TIMEOUT ?= 900
HANDOFF_MESSAGES := ^(Warning|Error)|$(UNMATCHED_PATTERN)
HANDOFF_KIT_MESSAGES := ^Warning 1212: $(LIB_DIR)/
HANDOFF_BLOCKS := u_branch0 u_branch1 u_branch2 u_branch3

# Libraries of a level at one corner: the top takes the partition's hand-off model.
handoff_libs = $(call cell_libs,$(2)) $(call macro_libs,$(1)) $(if $(filter dpd_top,$(1)),$(HANDOFF)/dpd_branch_$(2).lib)

# One check into its log, with its verdicts, then a FAIL for any message of the readers. The
# name of the check goes to passed.txt or failed.txt.
handoff_check = OWN_TIMEOUT=$(HANDOFF_TIMEOUT) $(RUN_CHECK) $(HANDOFF_CHECK_LOGS)/$(1).log $(2) \
	&& { ! grep -E '$(HANDOFF_MESSAGES)' $(HANDOFF_CHECK_LOGS)/$(1).log | grep -vE '$(HANDOFF_KIT_MESSAGES)' \
		| head -3 | sed 's/^/    | /' | grep . \
		|| { echo "$(1): FAIL the readers printed the messages above ($(HANDOFF_CHECK_LOGS)/$(1).log)"; false; }; } \
	&& echo $(1) >> $(HANDOFF_CHECK_LOGS)/passed.txt || { echo $(1) >> $(HANDOFF_CHECK_LOGS)/failed.txt; false; }

handoff-check-gds-%:
	@$(call handoff_check,gds_$*,$(PYTHON_EXE) scripts/handoff_views.py gds $(HANDOFF)/$*.gds --top $* \
		--def $(FLOW_BUILD)/$*/final/final.def $(if $(filter dpd_top,$*),--block dpd_branch=$(words $(HANDOFF_BLOCKS))) \
		--allow-empty $(MACROS_dpd_branch) $(MACROS_dpd_top))

handoff-check-lef-%:
	@$(call handoff_check,lef_$*,$(PYTHON_EXE) scripts/handoff_views.py lef $(HANDOFF)/$*.lef --macro $* \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) --def $(FLOW_BUILD)/$*/final/final.def \
		--netlist $(HANDOFF)/$*.v)

# The level's model placed once in a wrapper that has the netlist's ports.
handoff-check-model-%:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@python3 scripts/handoff_views.py wrapper $(HANDOFF)/$*.v $* $(HANDOFF_CHECK_LOGS)/$*_model.v
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
		$(call handoff_check,model_$*_$${corner},env LIBS=$(HANDOFF)/$*_$${corner}.lib WRAPPER=$(HANDOFF_CHECK_LOGS)/$*_model.v \
		DESIGN=$* SDC=$(HANDOFF)/$*_func.sdc CHECK_NAME="$* $${corner}" $(HANDOFF_STA) scripts/handoff_model.tcl) \
		|| status=1; done; exit $$status

# The level's netlist, its parasitics and the constraints of each mode, at each corner.
handoff-check-timing-%:
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do for mode in $(HANDOFF_CHECK_MODES); do \
		$(call handoff_check,timing_$*_$${corner}_$${mode},env LIBS="$(call handoff_libs,$*,$${corner})" \
		NETLIST=$(HANDOFF)/$*.v DESIGN=$* SPEF=$(HANDOFF)/$*_$${corner}.spef SDC=$(HANDOFF)/$*_$${mode}.sdc \
		CHECK_NAME="$* $${corner} $${mode}" $(HANDOFF_STA) scripts/handoff_timing.tcl) || status=1; done; done; exit $$status

handoff-check-spef-%:
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
		$(call handoff_check,spef_$*_$${corner},env LIBS="$(call handoff_libs,$*,$${corner})" NETLIST=$(HANDOFF)/$*.v \
		DESIGN=$* SPEF=$(HANDOFF)/$*_$${corner}.spef CHECK_NAME="$* $${corner}" $(HANDOFF_STA) scripts/handoff_spef.tcl) \
		|| status=1; done; exit $$status

# The whole block at SS in func mode, both levels' parasitics.
handoff-check-flat:
	@$(call handoff_check,timing_flat,env LIBS="$(call cell_libs,SS) $(call macro_libs,dpd_top) $(call macro_libs,dpd_branch)" \
		NETLIST=$(HANDOFF)/dpd_top_flat.v DESIGN=dpd_top SPEF=$(HANDOFF)/dpd_top_SS.spef \
		BLOCKS="$(HANDOFF_BLOCKS)" BLOCK_SPEF=$(HANDOFF)/dpd_branch_SS.spef SDC=$(HANDOFF)/dpd_top_func.sdc \
		CHECK_NAME="dpd_top flat SS func" $(HANDOFF_STA) scripts/handoff_timing.tcl)

HANDOFF_CHECK_TARGETS := $(foreach check,gds lef model timing spef,$(foreach level,$(LEVELS),handoff-check-$(check)-$(level))) \
	handoff-check-flat

# Every check runs whatever the others gave, four at a time, and the last line counts them.
handoff-check:
	@test -s $(HANDOFF)/MANIFEST.csv || { echo "handoff-check: no $(HANDOFF)/MANIFEST.csv; make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_LOGS) && rm -f $(HANDOFF_CHECK_LOGS)/passed.txt $(HANDOFF_CHECK_LOGS)/failed.txt
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_CHECK_JOBS) -Otarget $(HANDOFF_CHECK_TARGETS) \
		> $(HANDOFF_CHECK_LOGS)/summary.txt 2>&1; status=$$?; \
	grep -E '^\w+( [^:]*)?: (PASS|FAIL)|^    \||Error' $(HANDOFF_CHECK_LOGS)/summary.txt | grep -vE '\| Warning 1212: '; \
	passed=$$(cat $(HANDOFF_CHECK_LOGS)/passed.txt 2>/dev/null | wc -l); \
	failed=$$(cat $(HANDOFF_CHECK_LOGS)/failed.txt 2>/dev/null | wc -l); \
	echo "handoff-check: $$passed passed, $$failed failed$$(test $$status -eq 0 || echo ', make stopped with an error')"; \
	test $$status -eq 0 -a $$failed -eq 0

.PHONY: handoff-check handoff-check-flat

# BAD CASES
# Each check must fail on a damaged copy of one view. A case folder links every view of
# $(HANDOFF) but that one, and the check runs on it at SS in func mode. A case passes only when
# the check fails with its own FAIL verdict.
HANDOFF_CASES ?= $(HANDOFF)-cases
HANDOFF_DAMAGE := python3 scripts/handoff_damage.py

# Case name, view, damage into the named file, check target and verdict.
handoff_case = rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1) \
	&& ln -s $(abspath $(HANDOFF))/*.* $(HANDOFF_CASES)/$(1)/ && rm $(HANDOFF_CASES)/$(1)/$(2) \
	&& $(3) $(HANDOFF_CASES)/$(1)/$(2) || exit 1; \
	if $(MAKE) --no-print-directory $(4) HANDOFF=$(HANDOFF_CASES)/$(1) HANDOFF_CHECK_CORNERS=SS HANDOFF_CHECK_MODES=func \
		> $(HANDOFF_CASES)/$(1).log 2>&1; then echo "$(1): the check passed a damaged view"; exit 1; fi; \
	grep -E '^$(5)[^:]*: FAIL' $(HANDOFF_CASES)/$(1).log | grep -vE '\| ' \
		|| { tail -5 $(HANDOFF_CASES)/$(1).log; echo "$(1): no FAIL verdict of $(5)"; exit 1; }; \
	echo "$(1): failed on the damaged view, as it must"

# The partition's GDS cut in half.
handoff-bad-gds:
	@$(call handoff_case,gds_truncated,dpd_branch.gds,$(HANDOFF_DAMAGE) truncate 0.5 $(HANDOFF)/dpd_branch.gds,\
		handoff-check-gds-dpd_branch,gds[ _]dpd_branch)

# The first pin of the partition's abstract without its END line.
handoff-bad-lef:
	@$(call handoff_case,lef_no_end,dpd_branch.lef,$(HANDOFF_DAMAGE) lef-end $(HANDOFF)/dpd_branch.lef,\
		handoff-check-lef-dpd_branch,lef[ _]dpd_branch)

# An attribute of the partition's SS model without its colon.
handoff-bad-liberty:
	@$(call handoff_case,liberty_syntax,dpd_branch_SS.lib,$(HANDOFF_DAMAGE) liberty-colon $(HANDOFF)/dpd_branch_SS.lib,\
		handoff-check-model-dpd_branch,model[ _]dpd_branch)

# A port of the partition's func constraints renamed, so that its delay matches nothing.
handoff-bad-sdc:
	@$(call handoff_case,sdc_unmatched,dpd_branch_func.sdc,\
		$(HANDOFF_DAMAGE) replace '{cfg_addr[0]}' '{cfg_address[0]}' $(HANDOFF)/dpd_branch_func.sdc,\
		handoff-check-timing-dpd_branch,timing[ _]dpd_branch)

# The first net of the partition's SS parasitics renamed to one that the netlist lacks.
handoff-bad-spef:
	@net=$$(sed -n '/^\*NAME_MAP/{n;p;q}' $(HANDOFF)/dpd_branch_SS.spef); \
	$(call handoff_case,spef_foreign_net,dpd_branch_SS.spef,\
		$(HANDOFF_DAMAGE) replace "$$net" "$${net}_gone" $(HANDOFF)/dpd_branch_SS.spef,\
		handoff-check-spef-dpd_branch,spef[ _]dpd_branch)

# The top's abstract missing.
handoff-bad-missing:
	@$(call handoff_case,lef_missing,dpd_top.lef,true,handoff-check-lef-dpd_top,lef[ _]dpd_top)

HANDOFF_BAD_CASES := handoff-bad-gds handoff-bad-lef handoff-bad-liberty handoff-bad-sdc handoff-bad-spef handoff-bad-missing

handoff-check-bad:
	@test -s $(HANDOFF)/MANIFEST.csv || { echo "handoff-check-bad: no $(HANDOFF)/MANIFEST.csv; make handoff first"; exit 1; }
	@failed=""; for case in $(HANDOFF_BAD_CASES); do \
		$(MAKE) --no-print-directory $$case || failed="$$failed $$case"; done; \
	echo "handoff-check-bad: $(words $(HANDOFF_BAD_CASES)) cases, $$(echo $$failed | wc -w) did not fail as they must$${failed:+:$$failed}"; \
	test -z "$$failed"

.PHONY: handoff-check-bad $(HANDOFF_BAD_CASES)
