# DAC LINKS
# Each east pin is one buffer from its partition's pin. All take the same cell and repairs
# leave them alone, so that data and tx_fclk of a lane stay matched through the east strip.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set db [ord::get_db]
set dac_cells {}
set dac_nets {}
foreach port [get_ports {dac* tx_fclk*}] {
    set port_net [[$block findBTerm [get_name $port]] getNet]
    set buffer [net_driver $port_net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "[get_name $port] is not driven by one buffer"
    }
    set inner [[$buffer findITerm A] getNet]
    set source [net_driver $inner]
    if {$source eq "" || [[$source getMaster] getName] ne "dpd_branch"} {
        error "[get_name $port] is not one buffer from a partition pin"
    }
    $buffer swapMaster [$db findMaster $lane_pin_buffer]
    lappend dac_cells [$buffer getName]
    lappend dac_nets [$port_net getName] [$inner getName]
}
set_dont_touch [get_cells $dac_cells]
set_dont_touch [get_nets $dac_nets]
puts "cts: [llength $dac_cells] DAC pin buffers kept as placed"

# FEEDBACK CLOCK TREES
# An observation input must meet the tester's hold at FF and its capture window at SS, which
# leaves a few ps when its RVT data path and an LVT capture clock slow down unequally between
# the corners. The feedback clocks get trees of RVT buffers, built ahead of the others.
set feedback_clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -clk_nets {fb_clk0 fb_clk1} -buf_list $feedback_clock_buffers \
    -root_buf [lindex $feedback_clock_buffers end] -max_skew $clock_max_skew -max_slew $clock_max_slew
set main_clock_nets {core_clk hclk}
