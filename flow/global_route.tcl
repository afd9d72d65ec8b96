source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $::env(CTS_DB)
read_built_constraints
source_tool_hooks
source $::env(PLATFORM_SETRC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
set_dont_use $::env(DONT_USE)
unset_dont_use {SDF*}

# NETS ACROSS THE PARTITIONS
# At the top, a net between the east strip and the west region runs over the whole length of a
# partition, where no repeater can stand. One such M6 wire, driven by a BUFx24, reached 443 ps
# of slew at its far end against 320 ps. Double width and spacing on the upper layers halve
# its resistance.
if {[llength $crossing_rule($design)]} {
    set block [ord::get_db_block]
    set span {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dpd_branch"} {
            set span [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    create_ndr -name crossing -width $crossing_rule($design) -spacing $crossing_rule($design)
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set xs {}
        foreach iterm [$net getITerms] { lappend xs [lindex [$iterm getAvgXY] 1] }
        foreach bterm [$net getBTerms] { lappend xs [[$bterm getBBox] xMin] }
        if {[llength $xs] < 2} continue
        if {[tcl::mathfunc::min {*}$xs] < [lindex $span 0] && [tcl::mathfunc::max {*}$xs] > [lindex $span 1]} {
            assign_ndr -ndr crossing -net [$net getName]
            incr crossing
        }
    }
    puts "grt: $crossing nets across the partitions take double width and spacing"
}

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustment($design) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage grt_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_repair_options
repair_shift_hold

# The scan enable tree again, on global routes and after the hold padding, with the case lifted.
foreach port $scan_enables($design) { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $scan_tree_margin -cap_margin $scan_tree_margin
read_built_constraints
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_after_repair.rpt
check_placement -verbose

write_db $stage_dir/grt.odb
write_def $stage_dir/grt.def

estimate_parasitics -global_routing
report_stage grt
