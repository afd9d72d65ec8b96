# Synthesis of one level. Settings come from the environment that tools.mk exports.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, so that their picoseconds and femtofarads are the units.
# Macro views (SRAMs, a hardened partition) follow.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Flops without a scan twin stay out, so that every register can be swapped for one after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# RTL
set sources {}
foreach line [split [string trim $::env(SYNTH_FILES)]] {
    if {$line ne ""} { lappend sources $line }
}
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
foreach dir $::env(SYNTH_INCLUDES) { lappend rtl_options -include $dir }
foreach define $::env(SYNTH_DEFINES) { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$sources

# RULES
# Registers pair one to one with the RTL and keep its polarity, for the checks against the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Module boundaries are kept for reports by unit, and optimised across.
set_keep_hierarchy -all -across

# Layout estimate: the flow buffers the ports itself, and this leakage price holds SLVT under a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/checks_end.txt
report_checks -path_count 5 > $out/checks.txt
