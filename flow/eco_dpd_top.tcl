source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] eco.tcl]

read_db $::env(RELEASE_DB)
read_built_constraints
source_tool_hooks
source $::env(PLATFORM_SETRC)
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
lassign [split $signal_layers($design) -] bottom_layer top_layer
foreach {layers adjustment} $route_adjustment($design) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set registers [register_index]
set eco_prefix eco_revision1
global_route -start_incremental

# REVISION REGISTER
# Offset 0x0054 is unmapped in release 1.x and reads zero, and the revision reads 1 there. A read
# of a register loads the response in the EXECUTE state (1), and a read never waits for the
# commit holdoff, so bit 0 of the response is set on a read in EXECUTE of word 0x15 in the
# register page (address bits 17 to 8 zero).
set literals {}
lappend literals {*}[register_literal u_control.command_write 0]
foreach bit {2 1 0} value {0 0 1} {
    lappend literals {*}[register_literal [format {u_control.state[%d]} $bit] $value]
}
set word [expr {0x54 >> 2}]
for {set bit 17} {$bit >= 2} {incr bit -1} {
    set value [expr {$bit >= 8 ? 0 : ($word >> ($bit - 2)) & 1}]
    lappend literals {*}[register_literal [format {u_control.command_address[%d]} $bit] $value]
}
set target {u_control.response_data[0]}
eco_set_where $target $literals
set anchors {}
foreach inst $eco_cells { lappend anchors $inst [register $target] }

# PLACE AND ROUTE THE CHANGE
eco_place $anchors $eco_window
set rerouted [eco_route $bottom_layer $top_layer $stage_dir/eco_drc.rpt]

# FILL
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

set final_dir $::env(FINAL_DIR)
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_pg.v

# CHECKS AND TIMING ON EXTRACTED WIRES
detailed_route -check_only -output_drc $stage_dir/eco_final_drc.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage eco
eco_timing $rerouted
