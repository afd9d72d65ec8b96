source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(DESIGN_SDC)
source_tool_hooks
source $::env(PLATFORM_SETRC)

# OUTLINE, MACROS AND PINS
# Macros stand on the site grid from the core's corner.
proc snap {value step} { expr {round($value / $step) * $step} }
# Macro pins on M4 sit on tracks 48 nm apart, so a macro stands where its origin is also a
# multiple of that pitch: the place nearest `value` of the form origin + n * step, or the
# nearest at or above it.
proc on_tracks {value origin step {pitch 0.048} {side nearest}} {
    set to_dbu {x { expr {round($x * 1000)} }}
    set target [apply $to_dbu $value]
    set base [apply $to_dbu $origin]
    set grid [apply $to_dbu $step]
    set track [apply $to_dbu $pitch]
    set first [expr {round(double($target - $base) / $grid)}]
    for {set distance 0} {$distance < 200} {incr distance} {
        foreach n [list [expr {$first - $distance}] [expr {$first + $distance}]] {
            if {$side eq "above" && $base + $n * $grid < $target} continue
            if {($base + $n * $grid) % $track == 0} { return [expr {($base + $n * $grid) / 1000.0}] }
        }
    }
    error "no place on the $pitch um tracks near $value"
}
source [file join [file dirname [info script]] floorplan_$design.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped flops swapped for scan flops"
# Only the reset synchronisers' flops, which scan mode bypasses, may stay off the chains.
set unswapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        if {![string match DFFASRHQN* $master]} { error "flop [$inst getName] ($master) has no scan twin" }
        incr unswapped
    }
}
puts "floorplan: $unswapped reset synchroniser flops stay off the scan chains"

# SPARE CELLS
# At the places that the level's script gives, fixed before global placement.
place_spare_groups $spare_places $spare_keepouts core_clk

# Tie cells that a metal-only change rewires keep their cells and nets through every repair.
set programmable 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $metal_programmable [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr programmable
}
puts "floorplan: $programmable metal-programmable tie cells kept with their nets"

# POWER GRID
source [file join [file dirname [info script]] pdn_$design.tcl]

# CHECKS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
write_verilog $stage_dir/floorplan.v
