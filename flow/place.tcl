source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(DESIGN_SDC)
source_tool_hooks
source $::env(PLATFORM_SETRC)
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
set_dont_use $::env(DONT_USE)
# Scan flops may be resized among themselves.
unset_dont_use {SDF*}

# GLOBAL PLACEMENT
# The placer's early repair passes buffer nets that look long while the cells are still spread;
# they are left out, and repair follows on the placed netlist.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density($design)

# SCAN CHAINS, stitched by place
foreach chain [stitch_scan_chains $scan_plan($design) $scan_column] {
    puts "scan chain: [join $chain { }]"
}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_branch"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions]
foreach chain [partition_chains $partitions $partition_chains] {
    puts "scan chain: [join $chain { }]"
}

# SPARE REACH
# A level whose spare groups follow its registers gets groups for registers that the placement
# put beyond the reach of every group (spares.tcl), west of the partitions, whose east strip has
# groups of its own; the legaliser below moves the movable cells off them.
if {[info exists spare_register_margin($design)]} {
    source [file join [file dirname [info script]] spares.tcl]
    set west_limit ""
    foreach inst $partitions {
        set x [expr {[[$inst getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$west_limit eq "" || $x < $west_limit} { set west_limit $x }
    }
    if {$west_limit eq ""} { error "spares: no partition bounds the reach round" }
    spare_reach_round $west_limit $spare_reach_round_margin core_clk
}

# PORT BUFFERS, DESIGN AND TIMING REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Paths as the netlist left them, before timing repair, for the RTL's owners.
estimate_parasitics -placement
set wns_before_repair [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
    > $stage_dir/setup_ends_before_repair.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $stage_dir/setup_paths_before_repair.txt

repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v

# TIMING AT PLACEMENT, ideal clocks
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
