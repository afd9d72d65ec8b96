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
set spares [spare_index]
set eco_cells [dict create]
global_route -start_incremental

# RELEASED NETS
# Decodes and resets that release 2.0's netlist already has, each read from its driver.
set status_write_n [released_net u_control._0719_ u_control._1586_]
set enable_load [released_net u_control._0698_ u_control._1565_]
set status_index [released_net u_control._0184_ u_control._1051_]
set enable_index [released_net u_control._0185_ u_control._1052_]
set register_read [released_net u_control._0270_ u_control._1137_]
set reset_n [released_net net11732 load_slew11737]
set reset [released_net net11522 load_slew11527]
set irq_next_released [released_net u_control._0980_ u_control._1847_]
set response_next_released [released_net u_control._0304_ u_control._1171_]
set data_bit_n [register_inverted {u_control.command_data[5]}]

# CLEAR DONE
# The pass ends where clearing is high at address 255: every QN of the nine flops is low.
set clear_regs [list [register u_correlator.u_accumulator.clearing]]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend clear_regs [register [format {u_correlator.u_accumulator.clear_address[%d]} $bit]]
}
set low_inputs {}
foreach pin {A B C D E} inst [lrange $clear_regs 0 4] {
    lappend low_inputs $pin [[$inst findITerm QN] getNet]
}
set high_inputs {}
foreach pin {A B C D} inst [lrange $clear_regs 5 8] {
    lappend high_inputs $pin [[$inst findITerm QN] getNet]
}
set clear_low [spare_gate clear_low OR5x1 [lrange $clear_regs 0 4] $low_inputs]
set clear_high [spare_gate clear_high OR5x1 [lrange $clear_regs 5 8] $high_inputs]
set clear_done [spare_gate clear_done NOR2x1 [list [cell clear_low] [cell clear_high]] \
    [list A $clear_low B $clear_high]]

# STATUS BIT 5
# The flop holds its bit unless a write of one clears it; the end of a pass sets it and wins.
set status_regs [lmap bit {0 1 2 3 4} { register "u_control.status\[$bit\]" }]
set status_n [spare_gate status_bit_n SDFHx1 $status_regs {}]
set status_flop [cell status_bit_n]
set status_clear [spare_gate status_clear NOR2x1 [list $status_flop] [list A $status_write_n B $data_bit_n]]
set status_hold [spare_gate status_hold NOR2x1 [list $status_flop] [list A $status_n B $status_clear]]
set status_next_n [spare_gate status_next_n OAI21x1 [list $status_flop] \
    [list A1 $status_hold A2 $clear_done B $reset_n]]
set status_next [spare_gate status_next INVx2 [list $status_flop] [list A $status_next_n]]
rewire $status_flop D $status_next

# IRQ_EN BIT 5
# The released load term is high on a write of IRQ_EN and in reset, when the data term is low.
set enable_regs [lmap bit {0 1 2 3 4} { register "u_control.irq_enable\[$bit\]" }]
set enable_n [spare_gate enable_bit_n SDFHx1 $enable_regs {}]
set enable_flop [cell enable_bit_n]
set enable_data [spare_gate enable_data NOR2x1 [list $enable_flop] [list A $data_bit_n B $reset]]
set enable_keep [spare_gate enable_keep NOR2x1 [list $enable_flop] [list A $enable_load B $enable_n]]
set enable_next [spare_gate enable_next AO21x1 [list $enable_flop] \
    [list A1 $enable_load A2 $enable_data B $enable_keep]]
rewire $enable_flop D $enable_next

# INTERRUPT
set irq_reg [register u_control.irq_level]
set irq_term [spare_gate irq_term NOR2x1 [list $irq_reg] [list A $status_n B $enable_n]]
set irq_next [spare_gate irq_next AO21x1 [list $irq_reg] \
    [list A1 $irq_term A2 $reset_n B $irq_next_released]]
rewire $irq_reg D $irq_next

# READ OF BIT 5
# A register read in EXECUTE loads zero into bit 5 of the response at both offsets in release
# 2.0, so the new term is or'ed into its released next state.
set response_reg [register {u_control.response_data[5]}]
set status_bit [spare_gate status_bit INVx2 [list $response_reg] [list A $status_n]]
set enable_bit [spare_gate enable_bit INVx2 [list $response_reg] [list A $enable_n]]
set read_status_n [spare_gate read_status_n NAND2x1 [list $response_reg] [list A $status_index B $status_bit]]
# The AOI21's B stays on the tie net, so that it serves as the group's third NAND2.
set read_enable_n [spare_gate read_enable_n AOI21x1 [list $response_reg] [list A1 $enable_index A2 $enable_bit]]
set read_bit [spare_gate read_bit NAND2x1 [list $response_reg] [list A $read_status_n B $read_enable_n]]
set response_next [spare_gate response_next AO21x1 [list $response_reg] \
    [list A1 $register_read A2 $read_bit B $response_next_released]]
rewire $response_reg D $response_next

# REVISION 3
# Bit 0's reader moves onto bit 1's net, whose TIEHI stands beside it, and bit 0's TIELO keeps a
# net with no reader. Every spare TIEHI stays free for a later change.
set revision_zero [released_net {u_control.revision[0]} u_control.u_revision.u_bit0]
set revision_one [released_net {u_control.revision[1]} u_control.u_revision.u_bit1]
foreach iterm [$revision_zero getITerms] {
    if {[$iterm isInputSignal]} {
        set reader [$iterm getInst]
        rewire $reader [[$iterm getMTerm] getName] $revision_one
        puts "eco: REVISION bit 0 reader [$reader getName] now on [$revision_one getName]"
    }
}

# ROUTE THE CHANGE
set rerouted [eco_route $bottom_layer $top_layer $stage_dir/eco_drc.rpt]
eco_hold_edits

set final_dir $::env(FINAL_DIR)
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_pg.v

# CHECKS AND TIMING ON EXTRACTED WIRES
detailed_route -check_only -output_drc $stage_dir/eco_final_drc.rpt
check_placement -verbose
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage eco
eco_wires $rerouted
eco_timing $rerouted
