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
	EQUIV_BLACKBOXES="$(BLACKBOXES_$*)" EQUIV_HELD="$(EQUIV_HELD_$*)" python3 tools/equiv.py $(FLOW_BUILD)/$* $* \
		$(FLOW_BUILD)/$*/place/place.v $(FLOW_BUILD)/$*/synth/stages $(EQUIV_CLOCKS_$*) \
		-- $(CELL_LIBS) $(call macro_libs,$*) -- $(RTL_FILES_$*)
