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

# SYMMETRIC SATURATION
# Release 1.x loads -32768 (0x8000) into a rounder's result on negative saturation and on a
# rounded -32768, and the revision loads -32767 (0x8001) in both cases. The two codes differ in
# bit 0 alone, so bit 0 is set wherever the released next state is 0x8000, read from the data
# pins of bits 15 to 1.
set anchors {}
foreach rounder {u_tap.u_round_i u_tap.u_round_q} {
    set first [llength $eco_cells]
    set literals [list [data_net [format {%s.result[15]} $rounder]] 1]
    for {set bit 14} {$bit >= 1} {incr bit -1} {
        lappend literals [data_net [format {%s.result[%d]} $rounder $bit]] 0
    }
    set target [format {%s.result[0]} $rounder]
    eco_set_where $target $literals
    foreach inst [lrange $eco_cells $first end] { lappend anchors $inst [register $target] }
}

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
