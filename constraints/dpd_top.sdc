# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set lanes {0 1 2 3}
set links {0 1}

# CLOCKS
# In shift mode the tester drives every clock port at 100 MHz.
if {$mode eq "shift"} {
    set core_period 10000
    set link_period 10000
    set ahb_period 10000
} else {
    set core_period 1000
    set link_period 1000
    set ahb_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach link $links {
    create_clock -name fb_clk$link -period $link_period [get_ports fb_clk$link]
}
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fb_clk* hclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fb_clk* hclk}]

# Each forwarded DAC clock toggles on both core_clk edges inside its partition, so it has the
# core_clk period. Its rising edge comes from the partition's rising flop and its falling edge
# from the falling flop, so each edge follows its own core_clk edge. Its latency runs through
# the partition and the east buffers, so it is propagated before the tree too.
foreach lane $lanes {
    create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fclk$lane]
    set_propagated_clock [get_clocks tx_fclk$lane]
    set_clock_uncertainty 10 [get_clocks tx_fclk$lane]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The capture and correlation memories have typical views only, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
# The partitions' timing models were written with the partition's own 5% OCV in every arc, so
# the top does not derate them a second time.
set_timing_derate -cell_delay -early 1.00 [get_cells {u_branch0 u_branch1 u_branch2 u_branch3}]
set_timing_derate -cell_delay -late 1.00 [get_cells {u_branch0 u_branch1 u_branch2 u_branch3}]

# DRIVERS AND LOADS
# Hand-off timing models are written without the driving cell, which would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# TEST MODE
if {$mode eq "shift"} {
    # Shift mode runs with the scan path selected.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds the test controls of clock gates and reset synchronisers.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional mode runs with the scan path deselected.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode runs with the test controls off.
    set_case_analysis 0 [get_ports scan_mode]
}

# PORT GROUPS
set west_inputs [get_ports {ant*_tdata* ant*_tvalid frame_sync}]
set west_outputs [get_ports {ant*_tready}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set resets [get_ports {rst_n hresetn}]
set core_clock [at_mean_arrival core_clk]
set ahb_clock [at_mean_arrival hclk]

# Chains 10 to 12 run on hclk and the feedback clocks, the others on core_clk.
set chain_clock {10 hclk 11 fb_clk0 12 fb_clk1}
set scan_inputs [get_ports {scan_en scan_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 13} {incr chain} {
    if {[dict exists $chain_clock $chain]} continue
    lappend scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

if {$mode eq "shift"} {
    # SHIFT: every port at a third of the tester's cycle
    set_input_delay {*}$core_clock -max 3000 [concat $west_inputs $scan_inputs $resets]
    set_input_delay {*}$core_clock -min 0 [concat $west_inputs $scan_inputs $resets]
    set_output_delay {*}$core_clock -max 3000 [concat $west_outputs $scan_outputs [get_ports {dac* tx_fclk*}]]
    set_output_delay {*}$core_clock -min 0 [concat $west_outputs $scan_outputs [get_ports {dac* tx_fclk*}]]
    set_input_delay {*}$ahb_clock -max 3000 $ahb_inputs
    set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
    set_output_delay {*}$ahb_clock -max 3000 $ahb_outputs
    set_output_delay {*}$ahb_clock -min 0 $ahb_outputs
    foreach link $links {
        set_input_delay {*}[at_mean_arrival fb_clk$link] -max 3000 [get_ports obs${link}_*]
        set_input_delay {*}[at_mean_arrival fb_clk$link] -min 0 [get_ports obs${link}_*]
    }
    dict for {chain clock} $chain_clock {
        set_input_delay {*}[at_mean_arrival $clock] -max 3000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -max 3000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
    }
} else {
    # WEST: antenna streams and frame sync from the neighbouring block
    set_input_delay {*}$core_clock -max 450 $west_inputs
    set_input_delay {*}$core_clock -min 0 $west_inputs
    set_output_delay {*}$core_clock -max 450 $west_outputs
    set_output_delay {*}$core_clock -min 0 $west_outputs

    # NORTH: AHB-Lite
    set_input_delay {*}$ahb_clock -max 2000 $ahb_inputs
    set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
    set_output_delay {*}$ahb_clock -max 2000 $ahb_outputs
    set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

    # NORTH: scan ports hold still in this mode, and reach the partitions across the die, so
    # their budget outside is small.
    set_input_delay {*}$core_clock -max 50 $scan_inputs
    set_input_delay {*}$core_clock -min 0 $scan_inputs
    set_output_delay {*}$core_clock -max 50 $scan_outputs
    set_output_delay {*}$core_clock -min 0 $scan_outputs
    dict for {chain clock} $chain_clock {
        set_input_delay {*}[at_mean_arrival $clock] -max 50 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -max 50 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
    }

    # NORTH: resets, asserted at any time and released through synchronisers
    set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$ahb_clock -max 0 [get_ports hresetn]
    set_input_delay {*}$ahb_clock -min 0 [get_ports hresetn]

    # EAST: observation links, centre-aligned, valid 150 ps before and after each fb_clk edge
    foreach link $links {
        set observed [get_ports obs${link}_*]
        set_input_delay -clock fb_clk$link -max 350 $observed
        set_input_delay -clock fb_clk$link -min 150 $observed
        set_input_delay -clock fb_clk$link -clock_fall -max 350 -add_delay $observed
        set_input_delay -clock fb_clk$link -clock_fall -min 150 -add_delay $observed
    }

    # EAST: DAC links, edge-aligned. The pin window of +-25 ps less the 10 ps uncertainty
    # leaves +-15 ps, of which the partition takes +-10 and the east strip +-5.
    foreach lane $lanes {
        set dac [get_ports [list dac${lane}_data* dac${lane}_frame]]
        if {!$tree_built} {
            # Before the clock tree the forwarded clock has no latency, so its pin window means
            # nothing; the pins are timed from both core_clk edges until then.
            set_output_delay {*}$core_clock -max 0 $dac
            set_output_delay {*}$core_clock -min 0 $dac
            set_output_delay {*}$core_clock -clock_fall -max 0 -add_delay $dac
            set_output_delay {*}$core_clock -clock_fall -min 0 -add_delay $dac
            continue
        }
        set_output_delay -clock tx_fclk$lane -max -25 $dac
        set_output_delay -clock tx_fclk$lane -min 25 $dac
        set_output_delay -clock tx_fclk$lane -clock_fall -max -25 -add_delay $dac
        set_output_delay -clock tx_fclk$lane -clock_fall -min 25 -add_delay $dac

        # A transition launched on the rising edge is received on tx_fclk's rising edge alone.
        set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_fclk$lane]
        # A transition launched on the falling edge is received on tx_fclk's falling edge alone.
        set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_fclk$lane]
        # Data and forwarded clock leave on the same core_clk edge, so setup is checked on that edge.
        set_multicycle_path 0 -setup -to $dac
        # Hold is then checked on the edge before, where the pin window opens.
        set_multicycle_path -1 -hold -to $dac
    }
    # The forwarded clock ports are bounded like the other core outputs, each edge from the
    # core_clk edge that launches it.
    set_output_delay {*}$core_clock -max 450 [get_ports tx_fclk*]
    set_output_delay {*}$core_clock -min 0 [get_ports tx_fclk*]
    set_output_delay {*}$core_clock -clock_fall -max 450 -add_delay [get_ports tx_fclk*]
    set_output_delay {*}$core_clock -clock_fall -min 0 -add_delay [get_ports tx_fclk*]
}

# ASYNCHRONOUS CROSSINGS
# The bounds count in core cycles, so that in shift mode they follow the tester's period like
# the port budgets do.
set cycle $core_period
set pointer_bound [expr {0.8 * $core_period}]

# The resets assert at any time and are released through two-flop synchronisers.
# Reset pin to its synchronisers: bounded to one core cycle.
set_max_delay $cycle -from [get_ports rst_n]
# Reset pin: no hold check, the pin is asynchronous.
set_false_path -hold -from [get_ports rst_n]
# AHB reset pin to its synchronisers: bounded to one core cycle.
set_max_delay $cycle -from [get_ports hresetn]
# AHB reset pin: no hold check, the pin is asynchronous.
set_false_path -hold -from [get_ports hresetn]

# Each observation FIFO passes Gray pointers, its running flag and held words between fb_clk
# and core_clk. The bound keeps a pointer's bits within one cycle of each other.
foreach link $links {
    # FIFO pointers and words into core_clk: within 0.8 cycles of each other.
    set_max_delay $pointer_bound -ignore_clock_latency -from [get_clocks fb_clk$link] -to [get_clocks core_clk]
    # Into core_clk: no hold check across unrelated clocks.
    set_false_path -hold -from [get_clocks fb_clk$link] -to [get_clocks core_clk]
    # Read pointer and soft reset back into fb_clk: within 0.8 cycles of each other.
    set_max_delay $pointer_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk$link]
    # Into fb_clk: no hold check across unrelated clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk$link]
}

# The AHB bridge holds its request and data still until the other side has synchronised the request.
# Request and data into core_clk: within one core cycle.
set_max_delay $cycle -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Into core_clk: no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge and read data into hclk: within one core cycle.
set_max_delay $cycle -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Into hclk: no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
