# INTEGRATION NOTES
# Pin maps and scan chains of the last routed layouts, for the integration notes. This file uses
# the macros of the reports and the own checks, so it is included after scripts/reports.mk.

INTEGRATION_WORK = $(REPORT_BUILD)/integration
PIN_MAP_DEF_dpd_branch ?= $(FLOW_BUILD)/dpd_branch/final/final.def
PIN_MAP_DEF_dpd_top ?= $(FLOW_BUILD)/dpd_top/final/final.def
PIN_MAP_NETLIST_dpd_branch ?= $(FLOW_BUILD)/dpd_branch/final/final.v
PIN_MAP_NETLIST_dpd_top ?= $(FLOW_BUILD)/dpd_top/final/final.v

# A named run must match the cell count of its level's netlist, as in the other reports.
pin_map_facts = --runs "$(REPORT_RUN)" --commit $(or $(SOURCE_DESCRIBE),$$(git describe --always --dirty)) \
	--netlists dpd_branch$(RUN_LEVEL_SUFFIX)=$(PIN_MAP_NETLIST_dpd_branch) dpd_top$(RUN_LEVEL_SUFFIX)=$(PIN_MAP_NETLIST_dpd_top)

# PIN MAP OF EACH LEVEL
# Signal pins by edge, supply pins, the outline, and the static drop when sign-off read this DEF.
define pin_map_rule
pin-map-$(1):
	@python3 scripts/pin_map.py pins --level $(1) --target pin-map-$(1) $$(pin_map_facts) \
		--layouts $$(PIN_MAP_DEF_$(1)) $$(if $$(BLACKBOXES_$(1)),--partition-master $$(BLACKBOXES_$(1)) \
		--partition-def $$(PIN_MAP_DEF_$$(BLACKBOXES_$(1)))) --signoff $$(SIGNOFF_RUNS)/$(1)/report.json \
		--limits signoff/$(1).limits.toml --out $$(REPORT_BUILD)/pin_map_$(1)

.PHONY: pin-map-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call pin_map_rule,$(level))))

pin-map: $(foreach level,$(LEVELS),pin-map-$(level))

# SCAN CHAINS
# Traced through the final netlists by the scan bench's own tracer; its bench is not run here.
scan-chains:
	@mkdir -p $(INTEGRATION_WORK); start=$$(date +%s); \
	python3 scripts/scan_bench.py $(INTEGRATION_WORK)/scan_tb.sv --top dpd_top=$(PIN_MAP_NETLIST_dpd_top) \
		--partition dpd_branch=$(PIN_MAP_NETLIST_dpd_branch) --clocks $(SCAN_CLOCKS_dpd_top) --high rst_n hresetn \
		> $(INTEGRATION_WORK)/scan_chains.txt || { cat $(INTEGRATION_WORK)/scan_chains.txt; exit 1; }; \
	python3 scripts/pin_map.py chains --level dpd_top --partition dpd_branch --target scan-chains $(pin_map_facts) \
		--layouts $(PIN_MAP_NETLIST_dpd_top) $(PIN_MAP_NETLIST_dpd_branch) --settings flow/settings.tcl \
		--traced $(INTEGRATION_WORK)/scan_chains.txt --tracer-seconds $$(( $$(date +%s) - start )) \
		--out $(REPORT_BUILD)/scan_chains

.PHONY: pin-map scan-chains

# DOCUMENT
# A derivative's tables go into blocks of their own (make integration-doc-taps2).
integration-doc:
	@python3 scripts/pin_map.py doc --document doc/integration.rst \
		--targets pin-map-dpd_top pin-map-dpd_branch scan-chains \
		--fragments $(REPORT_BUILD)/pin_map_dpd_top.rst $(REPORT_BUILD)/pin_map_dpd_branch.rst \
		$(REPORT_BUILD)/scan_chains.rst $(if $(CONFIG_SUFFIX),--marker-suffix=$(subst _,-,$(CONFIG_SUFFIX)))

.PHONY: integration-doc

# BAD LAYOUTS
# The partition's DEF without its PINS section, and with one pin's placement misspelt. Each must
# stop the pin map with its FAIL line.
pin-map-bad: CASES = $(REPORT_BUILD)/cases
pin-map-bad:
	@mkdir -p $(CASES)
	@sed '/^PINS /,/^END PINS/d' $(PIN_MAP_DEF_dpd_branch) > $(CASES)/dpd_branch_no_pins.def
	@! grep -q '^PINS ' $(CASES)/dpd_branch_no_pins.def
	@$(call expect_failure,pin_map_no_pins,pin_map,pin-map-dpd_branch \
		PIN_MAP_DEF_dpd_branch=$(CASES)/dpd_branch_no_pins.def REPORT_BUILD=$(CASES)/pin_map_no_pins)
	@sed '/^    - dac_frame /,/;$$/s/+ FIXED (/+ FIXD (/' $(PIN_MAP_DEF_dpd_branch) > $(CASES)/dpd_branch_misspelt_pin.def
	@test $$(grep -c '+ FIXD (' $(CASES)/dpd_branch_misspelt_pin.def) -eq 1
	@$(call expect_failure,pin_map_misspelt_pin,pin_map,pin-map-dpd_branch \
		PIN_MAP_DEF_dpd_branch=$(CASES)/dpd_branch_misspelt_pin.def REPORT_BUILD=$(CASES)/pin_map_misspelt_pin)

.PHONY: pin-map-bad

# SUPPLY BUMPS
# The top's supply bumps and their feed points on the M9 straps, which sign-off's drop analysis
# takes as its sources, from the routed top DEF. The committed file must match the routed grid.
BUMPS_DEF ?= $(FLOW_BUILD)/dpd_top/final/final.def
BUMPS_FILE := signoff/dpd_top$(CONFIG_SUFFIX).bumps.toml

bumps:
	python3 scripts/bumps.py sources --def $(BUMPS_DEF) --out $(BUMPS_FILE)

bumps-check:
	@python3 scripts/bumps.py check --def $(BUMPS_DEF) --committed $(BUMPS_FILE)

bumps-table:
	@python3 scripts/bumps.py table --def $(BUMPS_DEF)

# A DEF whose M9 straps are gone must stop the check, and so must one whose VSS straps moved
# by half a strap pitch.
bumps-bad: CASES = $(REPORT_BUILD)/cases
bumps-bad:
	@mkdir -p $(CASES)
	@sed '/ M9 [0-9]* + SHAPE STRIPE/d' $(BUMPS_DEF) > $(CASES)/dpd_top_no_m9.def
	@if python3 scripts/bumps.py check --def $(CASES)/dpd_top_no_m9.def --committed $(BUMPS_FILE) \
		> $(CASES)/bumps_no_m9.log 2>&1; then echo "bumps_no_m9: the check passed a bad input"; exit 1; fi
	@grep '^bumps: FAIL' $(CASES)/bumps_no_m9.log && echo "bumps_no_m9: failed on the bad input, as it must"
	@awk '/^ *- VSS /{v=1} /^ *- VDD /{v=0} v && / M9 [0-9]+ \+ SHAPE STRIPE/ {n=split($$0,a," "); \
		for(i=1;i<n;i++) if(a[i]=="(") a[i+1]+=3600; line="     "; for(i=1;i<=n;i++) line=line" "a[i]; print line; next} {print}' \
		$(BUMPS_DEF) > $(CASES)/dpd_top_moved_vss.def
	@if python3 scripts/bumps.py check --def $(CASES)/dpd_top_moved_vss.def --committed $(BUMPS_FILE) \
		> $(CASES)/bumps_moved_vss.log 2>&1; then echo "bumps_moved_vss: the check passed a bad input"; exit 1; fi
	@grep '^bumps: FAIL' $(CASES)/bumps_moved_vss.log && echo "bumps_moved_vss: failed on the bad input, as it must"

.PHONY: bumps bumps-check bumps-table bumps-bad
