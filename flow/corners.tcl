# LIBRARIES AT TWO CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one session. Macros with a
# typical view alone take it at both corners; a partition brings its own SS and FF views.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

define_corners slow fast
foreach lib $::env(CELL_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CELL_LIBS_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source [file join [file dirname [info script]] settings.tcl]

proc source_tool_hooks {} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
        uplevel #0 [list source $::env(PNR_HOOKS)]
    }
}

# Constraints as they stand once the tree is built: port budgets against the registers' mean
# clock arrival, every clock propagated.
proc read_built_constraints {{mode func}} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    uplevel #0 [list read_sdc $::env(DESIGN_SDC)]
    set_propagated_clock [all_clocks]
}

# Hold in shift mode: the same SDC read again with the scan path selected and the tester's
# port budgets, then func mode back. Func mode's exceptions stay in place meanwhile, which only
# touches the DAC pin paths that repairs leave alone. Func setup is out of sight while shift
# mode is loaded, and the observation inputs must meet both (shift hold at FF and the func
# capture window at SS), so shift hold is padded without margin and func setup repaired after.
proc repair_shift_hold {} {
    read_built_constraints shift
    repair_timing -hold -hold_margin 0 -max_buffer_percent 30
    read_built_constraints func
    repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin
}
