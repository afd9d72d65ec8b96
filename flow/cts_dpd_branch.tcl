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
# XOR, which tx_fclk's XOR lacks, and placement may buffer a flop's QN for its other loads. Each pin gate reads the flops' QN nets directly, and takes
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
set pin_paths {}
set dac_cells {}
set dac_nets {}
set walked_buffers {}
foreach port [get_ports {dac_* tx_fclk}] {
    set port_net [[$block findBTerm [get_name $port]] getNet]
    set buffer [net_driver $port_net]
    set gate_net [[$buffer findITerm A] getNet]
    set gate [net_driver $gate_net]
    set master [[$gate getMaster] getName]
    if {![regexp {^X(N?)OR2} $master -> inverted]} { error "[get_name $port] is not driven through one XOR" }
    set parity [expr {$inverted eq "N"}]
    set flop_nets {}
    foreach pin {A B} {
        set iterm [$gate findITerm $pin]
        set net [$iterm getNet]
        set driver [net_driver $net]
        while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName] -> kind]} {
            if {$kind eq "INV"} { set parity [expr {!$parity}] } else { lappend walked_buffers [$driver getName] }
            set net [[$driver findITerm A] getNet]
            set driver [net_driver $net]
        }
        if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
            error "[get_name $port] is not an XOR of two flops"
        }
        dict set flop_nets [string index [[$driver getMaster] getName] 3] [list $driver $net]
        lappend dac_nets [$net getName]
    }
    if {[lsort [dict keys $flop_nets]] ne {H L}} { error "[get_name $port] is not driven by a rising and a falling flop" }

    # At every pin gate the falling flop drives the input nearer the gate's west side, which
    # faces it in the row, and the rising flop the other, so that each edge of every pin takes
    # the same arcs of the gate.
    set gate_pins [expr {$parity ? {B A} : {A B}}]
    foreach pin $gate_pins edge {H L} {
        set iterm [$gate findITerm $pin]
        set net [lindex [dict get $flop_nets $edge] 1]
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
            incr rewired
        }
    }
    $gate swapMaster [$db findMaster [expr {$parity ? "XNOR2x2_ASAP7_75t_SL" : "XOR2x2_ASAP7_75t_SL"}]]
    $buffer swapMaster [$db findMaster $lane_pin_buffer($design)]
    lappend dac_cells [$buffer getName] [$gate getName]
    lappend dac_nets [$port_net getName] [$gate_net getName]
    lappend pin_paths [list [get_name $port] $buffer [lindex [dict get $flop_nets H] 0] $gate \
        [lindex [dict get $flop_nets L] 0]]
}
puts "cts: $rewired DAC pin gate inputs moved onto their flops' nets"

# Inverters and walked buffers left without a load go.
foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}

foreach name $walked_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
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
# (the other flop's load logic and the next scan input, which may be another lane flop's).
# Every pin net then has the same load, and hold repair can pad those loads behind the buffer,
# outside the kept pin paths.
set pin_gates [lmap path $pin_paths { lindex $path 3 }]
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

# LANE PLACEMENT
# Each pin's cells stand in the row at the pin's height, from the east end of the row: pin
# buffer, the rising flop's load buffer, the rising flop mirrored, the pin gate, the falling
# flop and its load buffer. Both flops' outputs then face the gate, each load buffer lies one
# flop away, and every gate drives the same wire. The cells are firm, so that the legaliser
# moves the rest of the lane around them. Firm cells leave the lane's group, which the
# legaliser would check as movable ones.
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} { lappend fixed_cells [$inst getBBox] }
}
# Rows are cut at the macros: the lane takes the eastmost piece at the pin's height.
proc east_row_at {block y} {
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$found eq "" || [$box xMax] > [[$found getBBox] xMax]} { set found $row }
    }
    if {$found eq ""} { error "no row at y $y" }
    return $found
}
set sum_x 0
set sum_y 0
foreach path $pin_paths {
    lassign $path port_name buffer rising gate falling
    set cells {}
    foreach inst [list $buffer $rising $gate $falling] {
        if {$inst eq $falling} { lappend cells $inst }
        set load_buffer [$block findInst lane_load_buffer_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]]
        if {$load_buffer ne "NULL"} {
            lappend cells $load_buffer
            lappend dac_cells [$load_buffer getName]
        }
        if {$inst ne $falling} { lappend cells $inst }
    }
    set pin_box [[$block findBTerm $port_name] getBBox]
    set row [east_row_at $block [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set row_box [$row getBBox]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set x [$row_box xMax]
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $fixed_cells {
            if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] \
                    && [$box xMin] < $x && [$box xMax] > $x - $width} {
                set x [$box xMin]
                set moved 1
            }
        }
    }
    if {$x - $width < [$row_box xMin]} { error "no room for the $port_name pin path in its row" }
    foreach inst $cells {
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group removeInst $inst }
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set orient [$row getOrient]
        if {$inst eq $rising} { set orient [dict get {R0 MY MX R180} $orient] }
        $inst setOrient $orient
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
    }
    foreach flop [list $rising $falling] {
        lassign [iterm_centre [$flop findITerm CLK]] flop_x flop_y
        incr sum_x $flop_x
        incr sum_y $flop_y
    }
}
puts "cts: [llength $pin_paths] DAC pin paths placed in the rows of their pins"

# LANE LEAF
# Left movable at the flops' middle, the leaf went to the first free sites, 6 um north of the
# lane's rows in both configurations (release 4.2), so the clock reached the flops at one end of
# the lane 1.1 ps before those at the other (derivative, SS), and tx_fclk's flops, in the middle,
# between them: the pins at the far end set the window's setup side and those at the near end
# its hold side. The leaf stands firm in the row at the flops' middle height, as near their middle as
# that row's lane cells leave room, so that both ends of the lane are equally far from it.
set leaf_master [$lane_leaf getMaster]
set leaf_row [east_row_at $block [expr {$sum_y / 36}]]
set row_box [$leaf_row getBBox]
set x [expr {$sum_x / 36 - [$leaf_master getWidth] / 2}]
set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
set taken_boxes {}
foreach inst [$block getInsts] {
    if {$inst eq $lane_leaf || ([$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed])} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} { lappend taken_boxes $box }
}
set moved 1
while {$moved} {
    set moved 0
    foreach box $taken_boxes {
        if {[$box xMin] < $x + [$leaf_master getWidth] && [$box xMax] > $x} {
            set x [expr {[$row_box xMin] + (([$box xMin] - [$leaf_master getWidth] - [$row_box xMin]) / $site_width) * $site_width}]
            set moved 1
        }
    }
}
if {$x < [$row_box xMin]} { error "no room for the DAC lane leaf in the row at the lane's middle" }
$lane_leaf setOrient [$leaf_row getOrient]
$lane_leaf setLocation $x [$row_box yMin]
$lane_leaf setPlacementStatus FIRM
puts [format "cts: DAC lane leaf at (%.2f, %.2f), the flops' middle at (%.2f, %.2f)" \
    [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] \
    [expr {$sum_x / 36.0 / $dbu}] [expr {$sum_y / 36.0 / $dbu}]]

# Repairs leave the pin paths alone.
set_dont_touch [get_cells $dac_cells]
set_dont_touch [get_nets [lsort -unique $dac_nets]]
puts "cts: [llength $dac_cells] DAC pin cells kept as placed"
