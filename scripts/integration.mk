# INTEGRATION NOTES
# Pin maps and scan chains of the last routed layouts, for the integration notes. This file uses
# the macros of the reports and the own checks, so it is included after scripts/reports.mk.

INTEGRATION_WORK = $(REPORT_BUILD)/integration
PIN_MAP_DEF_dpd_branch ?= $(FLOW_BUILD)/dpd_branch/final/final.def
PIN_MAP_DEF_dpd_top ?= $(FLOW_BUILD)/dpd_top/final/final.def
PIN_MAP_NETLIST_dpd_branch ?= $(FLOW_BUILD)/dpd_branch/final/final.v
PIN_MAP_NETLIST_dpd_top ?= $(FLOW_BUILD)/dpd_top/final/final.v

# A named run must match the cell count of its level's netlist, as in the other reports.
pin_map_facts = --runs "$(REPORT_RUN)" --commit $$(git describe --always --dirty) \
	--netlists dpd_branch=$(PIN_MAP_NETLIST_dpd_branch) dpd_top=$(PIN_MAP_NETLIST_dpd_top)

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
integration-doc:
	@python3 scripts/pin_map.py doc --document doc/integration.rst \
		--targets pin-map-dpd_top pin-map-dpd_branch scan-chains \
		--fragments $(REPORT_BUILD)/pin_map_dpd_top.rst $(REPORT_BUILD)/pin_map_dpd_branch.rst \
		$(REPORT_BUILD)/scan_chains.rst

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
