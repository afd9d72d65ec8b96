source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $::env(GRT_DB)
read_built_constraints
source_tool_hooks
source $::env(PLATFORM_SETRC)
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
set_dont_use $::env(DONT_USE)
unset_dont_use {SDF*}
lassign [split $signal_layers($design) -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# The platform's LEF has no antenna rules, so this only confirms that none apply.
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
}
puts "route: $antenna_violations antenna violations"

# REPAIR ON EXTRACTED WIRES
# Estimates placed the SRAMs' clock a little early against their write data; extraction shows
# what hold padding is still due, and each round routes and extracts again. A round is kept
# only if it betters the worst slacks, and the DAC pin window (kept cells) and the forwarded
# clock ports (timed as data here, though sign-off finds no such path) can't be bettered, so
# the repair leaves those ports out of its view; every round was undone with them in it.
set forwarded_ports [get_ports -quiet {dac* tx_fclk*}]
if {[llength $forwarded_ports]} { set_false_path -to $forwarded_ports }
source $::env(PLATFORM_SETRC)
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $routed_hold_margin -hold_args $hold_repair_options \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
read_built_constraints

# INPUT HOLD ON EXTRACTED WIRES
# The inputs' shift-mode and flat hold cases are repaired at global route with 2 ps in hand,
# and extraction moved one observation input's path by 6 ps: it missed the tester's hold at FF
# by 3.8 ps in sign-off (flow-067). One more round sees them on extracted wires, with the same
# LVT-only padding as at global route. The scan controls stay held: lifted, they put the scan
# enable into func setup, and the round added 252 repeaters for paths that never occur.
extra_hold_inputs
if {[llength $forwarded_ports]} { set_false_path -to $forwarded_ports }
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin $shift_hold_margin -hold_args $hold_repair_options \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE)
unset_dont_use {SDF*}
read_built_constraints


# REROUTE WHAT STILL BREAKS A RULE
# At a few SRAM pins the router keeps one access stub that breaks end-of-line spacing however
# often it runs again; the nets named in its report lose their wires and are routed anew.
proc violation_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} { lappend nets [string map {\\ ""} $name] }
    }
    return [lsort -unique $nets]
}

# From the second round on, the nets of every pin within a micron of a marker go too, since a
# wire that stays put can hold the marker's net on the same spot.
proc nets_near_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {
            expr {round($value * $dbu)}
        }]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                    lappend nets [$net getName]
                    break
                }
            }
        }
    }
    return [lsort -unique $nets]
}

proc reroute_violations {bottom_layer top_layer} {
    set block [ord::get_db_block]
    set stage_dir $::stage_dir
    for {set round 1} {$round <= 3} {incr round} {
        detailed_route -check_only -output_drc $stage_dir/route_drc.rpt
        set nets [violation_nets $stage_dir/route_drc.rpt]
        if {![llength $nets]} break
        if {$round > 1} { set nets [lsort -unique [concat $nets [nets_near_violations $stage_dir/route_drc.rpt]]] }
        puts "route: round $round routes [llength $nets] nets anew: [join $nets { }]"
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
    }
}
reroute_violations $bottom_layer $top_layer

# HOLD AND LIMITS AFTER THE REROUTE
# Nets routed anew for a rule can lose hold that the repair on extracted wires had won: in the
# derivative partition with its lane leaf two levels up, the table macros' write address, routed
# anew at their pins, kept 2.8 ps of hold at FF on the flow's extraction and missed by 1.2 ps in
# sign-off's. And the repair's rounds can end with a pin over its slew limit: in release 4.3's
# first derivative partition one hold buffer's input read 327 ps against 320 in sign-off.
# Where the worst hold, the DAC ports left out as in the repair, lies under the routed margin, or
# a pin is over its slew or capacitance limit, one more round repairs it, and what that round
# leaves breaking a rule is routed anew. Elsewhere nothing changes.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
if {[llength $forwarded_ports]} { set_false_path -to $forwarded_ports }
set worst_hold [worst_slack -min]
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "route: worst hold after the reroute %.1f ps (routed margin %g ps), %d pins over a limit" \
    $worst_hold $routed_hold_margin $over_limits]
if {$worst_hold < $routed_hold_margin || $over_limits > 0} {
    source $::env(PLATFORM_SETRC)
    repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin $routed_hold_margin -hold_args $hold_repair_options \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    read_built_constraints
    reroute_violations $bottom_layer $top_layer
}

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
