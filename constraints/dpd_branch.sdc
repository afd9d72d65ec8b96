# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}

# CLOCKS
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# The forwarded DAC clock toggles on both core_clk edges, so it has the core_clk period. Its
# rising edge comes from the rising flop and its falling edge from the falling flop, so each
# edge follows its own core_clk edge. Its latency is that of its own flops and XOR, so it is
# propagated before the tree too.
create_generated_clock -name tx_fclk -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fclk]
set_propagated_clock [get_clocks tx_fclk]
set_clock_uncertainty 10 [get_clocks tx_fclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The table macro has a typical view only, so its own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# Views for the top are written without the driving cell, which would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# TEST MODE
if {$mode eq "shift"} {
    # Shift mode runs with the scan path selected.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode runs with the scan path deselected.
    set_case_analysis 0 [get_ports scan_en]
}

# CORE INTERFACE
# Every partition port is registered on both sides, so the top's transport and capture
# registers leave 400 ps of each cycle to the partition's side.
set core_inputs [get_ports {in_* cfg_* out_enable rst_n peaking scan_en}]
set core_outputs [get_ports {tap_* scan_out* tx_fclk}]
set scan_inputs [get_ports {scan_in*}]
set dac_outputs [get_ports {dac_*}]
set core_clock [at_mean_arrival core_clk]

# Before the clock tree the forwarded clock has no latency, so its pin window means nothing.
# The DAC pins are then timed from both core_clk edges, as only an XOR stands before them.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_built && $mode eq "func"} {
    set_output_delay {*}$core_clock -max 0 $dac_outputs
    set_output_delay {*}$core_clock -min 0 $dac_outputs
    set_output_delay {*}$core_clock -clock_fall -max 0 -add_delay $dac_outputs
    set_output_delay {*}$core_clock -clock_fall -min 0 -add_delay $dac_outputs
    set dac_outputs {}
}

if {$mode eq "shift"} {
    set_input_delay {*}$core_clock -max 3000 [concat $core_inputs $scan_inputs]
    set_input_delay {*}$core_clock -min 0 [concat $core_inputs $scan_inputs]
    set_output_delay {*}$core_clock -max 3000 [concat $core_outputs $dac_outputs]
    set_output_delay {*}$core_clock -min 0 [concat $core_outputs $dac_outputs]
} else {
    set_input_delay {*}$core_clock -max 400 $core_inputs
    set_input_delay {*}$core_clock -min 20 $core_inputs
    set_output_delay {*}$core_clock -max 400 $core_outputs
    set_output_delay {*}$core_clock -min 0 $core_outputs

    # tx_fclk falls on core_clk's falling edge, so that edge's budget counts from that edge.
    set_output_delay {*}$core_clock -clock_fall -max 400 -add_delay [get_ports tx_fclk]
    set_output_delay {*}$core_clock -clock_fall -min 0 -add_delay [get_ports tx_fclk]

    # Scan inputs hold still in this mode. A chain starts on a falling-edge flop at the link
    # unit, half a cycle and the partition's width away, so the top keeps most of the budget.
    set_input_delay {*}$core_clock -max 50 $scan_inputs
    set_input_delay {*}$core_clock -min 0 $scan_inputs
}

if {$mode eq "func" && [llength $dac_outputs]} {
    # DAC LINK
    # Each pin changes on both tx_fclk edges. The partition's share of the pin window is +-10 ps
    # beside the 10 ps uncertainty, so the delays stand at -+20 ps against the pin.
    set_output_delay -clock tx_fclk -max -20 $dac_outputs
    set_output_delay -clock tx_fclk -min 20 $dac_outputs
    set_output_delay -clock tx_fclk -clock_fall -max -20 -add_delay $dac_outputs
    set_output_delay -clock tx_fclk -clock_fall -min 20 -add_delay $dac_outputs

    # A transition launched on the rising edge is received on tx_fclk's rising edge alone.
    set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_fclk]
    # A transition launched on the falling edge is received on tx_fclk's falling edge alone.
    set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_fclk]

    # Data and forwarded clock leave on the same core_clk edge, so setup is checked on that edge.
    set_multicycle_path 0 -setup -to $dac_outputs
    # Hold is then checked on the edge before, where the pin window opens.
    set_multicycle_path -1 -hold -to $dac_outputs
}
