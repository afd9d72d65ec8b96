# DAC LANE LEAF
# The lane's 36 flops hang on one leaf buffer in the link column, kept out of the tree, so that
# their clock arrivals match for the pin window. The tree takes the buffer's input as one sink.
set lane_clock_pins {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {![string match {u_link.u_lane.*_state*} [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend lane_clock_pins $iterm
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
}
if {[llength $lane_clock_pins] != 36} { error "the DAC lane has [llength $lane_clock_pins] flops, not 36" }
set root_net [[lindex $lane_clock_pins 0] getNet]
set lane_leaf [odb::dbInst_create $block [[ord::get_db] findMaster $lane_leaf_buffer] clock_lane_leaf]
set lane_net [odb::dbNet_create $block clock_lane]
$lane_net setSigType CLOCK
[$lane_leaf findITerm A] connect $root_net
[$lane_leaf findITerm Y] connect $lane_net
foreach iterm $lane_clock_pins {
    $iterm disconnect
    $iterm connect $lane_net
}
$lane_leaf setLocation [expr {$sum_x / 36}] [expr {$sum_y / 36}]
$lane_leaf setPlacementStatus PLACED
set_dont_touch [get_cells clock_lane_leaf]
set_dont_touch [get_nets clock_lane]
set_cts_config -skip_nets clock_lane

# DAC PINS
# The scan flops have QN only, so synthesis left inverters between some flops and their pin
# XOR, which tx_fclk's XOR lacks. Each pin gate reads the flops' QN nets directly, and takes
# the XOR or XNOR cell that keeps its function, so every pin has one gate and one buffer. All
# 18 pins then get the same flops, gate and buffer, so that data and tx_fclk stay matched.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set db [ord::get_db]
set rewired 0
set dac_cells {}
set dac_nets {}
foreach port [get_ports {dac_* tx_fclk}] {
    set port_net [[$block findBTerm [get_name $port]] getNet]
    set buffer [net_driver $port_net]
    set gate_net [[$buffer findITerm A] getNet]
    set gate [net_driver $gate_net]
    set master [[$gate getMaster] getName]
    if {![regexp {^X(N?)OR2} $master -> inverted]} { error "[get_name $port] is not driven through one XOR" }
    set parity [expr {$inverted eq "N"}]
    foreach pin {A B} {
        set iterm [$gate findITerm $pin]
        set net [$iterm getNet]
        set driver [net_driver $net]
        while {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            set driver [net_driver $net]
            set parity [expr {!$parity}]
        }
        if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
            error "[get_name $port] is not an XOR of two flops"
        }
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
            incr rewired
        }
        lappend dac_nets [$net getName]
    }
    $gate swapMaster [$db findMaster [expr {$parity ? "XNOR2x2_ASAP7_75t_SL" : "XOR2x2_ASAP7_75t_SL"}]]
    $buffer swapMaster [$db findMaster $lane_pin_buffer]
    lappend dac_cells [$buffer getName] [$gate getName]
    lappend dac_nets [$port_net getName] [$gate_net getName]
}
puts "cts: $rewired DAC pin gate inputs moved onto their flops' nets"

# Inverters left without a load go.
foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}

foreach iterm $lane_clock_pins {
    set flop [$iterm getInst]
    $flop swapMaster [$db findMaster [dict get $lane_flops [string index [[$flop getMaster] getName] 3]]]
    lappend dac_cells [$flop getName]
}

# Each lane flop's QN drives its pin gate and one buffer, which takes the flop's other loads
# (the other flop's load logic and the next scan input). Every pin net then has the same load,
# and hold repair can pad those loads behind the buffer, outside the kept pin paths.
set pin_gates [lmap name $dac_cells { $block findInst $name }]
set isolated 0
foreach iterm $lane_clock_pins {
    set flop [$iterm getInst]
    set qn [[$flop findITerm QN] getNet]
    set others {}
    foreach load [$qn getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $pin_gates} { lappend others $load }
    }
    if {![llength $others]} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$flop getName] _]
    set buffer [odb::dbInst_create $block [$db findMaster $lane_load_buffer] lane_load_buffer_$name]
    set net [odb::dbNet_create $block lane_load_$name]
    [$buffer findITerm A] connect $qn
    [$buffer findITerm Y] connect $net
    foreach load $others {
        $load disconnect
        $load connect $net
    }
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "cts: $isolated lane flops drive their other loads through a buffer"

# Repairs leave the pin paths alone.
set_dont_touch [get_cells $dac_cells]
set_dont_touch [get_nets [lsort -unique $dac_nets]]
puts "cts: [llength $dac_cells] DAC pin cells kept as placed"
