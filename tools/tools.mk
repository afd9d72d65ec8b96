# Commands of the in-house tools, for flow/flow.mk. Nothing outside tools/ names them.

THREADS ?= 8

# SYNTHESIS
SYNTH_BIN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_RUN = $(SYNTH_BIN) $(SYNTH_SCRIPT)
# Reference for the equivalence check: the RTL as word-level cells, macros and partitions as boxes.
SYNTH_REF = $(SYNTH_BIN) ref

# PLACE AND ROUTE
# OpenROAD's Tcl and command line; the hook file adds this tool's own settings to every stage.
PNR_BIN ?= laypnr
PNR_RUN = $(PNR_BIN) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# EQUIVALENCE
EQUIV_BIN ?= eqcheck

# SIMULATION
SIM_BIN ?= poppy

# OPEN TOOLS
OPENROAD_BIN ?= openroad
OPENROAD_RUN = $(OPENROAD_BIN) -no_init -no_splash -threads $(THREADS) -exit

export SYNTH_THREADS := $(THREADS)
export SYNTH_EFFORT SYNTH_LEAK_PRICE PNR_HOOKS

# Messages by which the timer reports a constraint whose objects match nothing.
UNMATCHED_PATTERN := STA-0(36[0-9]|37[0-9]|471)|not found\.|does nothing

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist, scan chains stitched and scan_en held at 0, against the RTL. Partitions
# are boxes on both sides, compared at their pins.
equiv-%: $(FLOW_BUILD)/%/place/place.odb
	EQUIV_BLACKBOXES="$(BLACKBOXES_$*)" EQUIV_HELD="$(EQUIV_HELD_$*)" EQUIV_DEFINES="$(RTL_DEFINES_$*)" python3 tools/equiv.py $(FLOW_BUILD)/$* $* \
		$(FLOW_BUILD)/$*/place/place.v $(FLOW_BUILD)/$*/synth/stages $(EQUIV_CLOCKS_$*) \
		-- $(CELL_LIBS) $(call macro_libs,$*) -- $(RTL_FILES_$*)

# LANE START
# The DAC lanes' output flops take no reset value, because in reset each loads its partner. From
# an unknown start they would stay unknown, so the four-state runs start them from a random
# two-state value, as silicon does; the netlist runs name them by instance.
SIM_LANE_START_RTL := --two-state=random:1 --two-state-module dpd_lane
sim_lane_start_netlist = --two-state=random:1 $$(python3 tools/lane_scopes.py $(2) $(addprefix $(1).dut.,u_branch0 u_branch1 u_branch2 u_branch3))

# FOUR-STATE BENCH
# Every bench run of the top in the four-state simulator, so that an unknown which two-state
# simulation hides stops the run. The project's monitors are bound to the design beside the bench;
# a run passes when the bench ends in BENCH PASS and each monitor's closing line follows it with
# cycles checked and no violation.
BENCH_BUILD ?= build/bench4
BENCH_RUNS := $(shell cat tb/runs.txt 2>/dev/null | tr ' ' '@')
BENCH_MONITORS := tests/monitors/ahb_response_monitor.sv
BENCH_MONITOR_PASS := ^AHB response monitor: [1-9][0-9]* cycles checked, [0-9]+ ERROR responses, 0 violations$$

$(BENCH_BUILD)/files.f: FORCE
	@mkdir -p $(BENCH_BUILD)
	@for file in $(RTL_FILES_dpd_top) rtl/models/*.sv \
		$(shell cat tb/files.txt) $(BENCH_MONITORS); do echo "$(CURDIR)/$$file"; done > $@.new
	@for define in $(RTL_DEFINES_dpd_top); do echo "+define+$$define"; done >> $@.new
	@mv $@.new $@

bench-four-state: $(BENCH_BUILD)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr '@' ' '); name=$$(echo $$run | sed 's/+test=//; s/@.*//'); \
		if $(SIM_BIN) sim -f $(BENCH_BUILD)/files.f --top dpd_tb --seed 1 $(SIM_LANE_START_RTL) $$args > $(BENCH_BUILD)/$$name.log 2>&1 \
			&& tail -2 $(BENCH_BUILD)/$$name.log | head -1 | grep -qx "BENCH PASS" \
			&& tail -1 $(BENCH_BUILD)/$$name.log | grep -qE "$(BENCH_MONITOR_PASS)"; then \
			echo "PASS four-state $$name"; \
		else \
			echo "FAIL four-state $$name: $$(tail -2 $(BENCH_BUILD)/$$name.log | tr '\n' ' ')"; status=1; \
		fi; \
	done; exit $$status

# The monitor must fail on a slave that breaks each of its rules: one RTL fault a case, in a copy
# of the RTL, on one bench run (tools/monitor_bad.sh).
bench-monitor-bad: $(BENCH_BUILD)/files.f
	@tools/monitor_bad.sh "$(SIM_BIN) sim --seed 1 $(SIM_LANE_START_RTL) --top dpd_tb" $(BENCH_BUILD)/files.f \
		$(CURDIR) $(BENCH_BUILD)/monitor-bad tests/cases/ahb_response_*.patch

.PHONY: bench-four-state bench-monitor-bad

# NETLIST SIMULATION
# Kit cell models with their timing checks off, for the own checks of the netlists.
SIM_THREADS ?= 4
SIM_NETLIST_RUN = $(SIM_BIN) sim -nospecify --threads $(SIM_THREADS) --seed 1
