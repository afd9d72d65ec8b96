# MODEL AND WRAPPER
# The wrapper places the model once and ties each of its ports to a port of the same name. The
# timer warns of a port that the model lacks, and the warning fails the check.
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_model
set name "model $::env(CHECK_NAME)"

set open {}
foreach pin [get_pins u_model/*] {
    if {[$pin net] eq "NULL"} { lappend open [get_full_name $pin] }
}
if {[llength $open]} {
    puts "$name: FAIL [llength $open] pins of the model that the netlist lacks: [lrange $open 0 4]"
    exit 1
}

# CLOCKS AND PORT DELAYS
# The clocks of the level's constraints, and every other port timed from core_clk, so that
# each arc of the model is seen.
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^create_(generated_)?clock } $line]} { eval $line }
}
close $sdc
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set inputs [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]

report_checks -path_delay min_max -group_path_count 1 -format end
set ends [find_timing_paths -path_delay min_max -group_path_count 1]
set arcs [llength [[lindex [get_lib_cells */$::env(DESIGN)] 0] timing_arc_sets]]
if {![llength $ends] || !$arcs} {
    puts "$name: FAIL [llength $ends] timed path groups, $arcs arcs"
    exit 1
}
puts "$name: PASS [llength [get_pins u_model/*]] pins as the netlist's ports, $arcs arcs, [llength [all_clocks]] clocks, [llength $ends] path groups timed"
