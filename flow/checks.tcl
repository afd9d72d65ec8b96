# Holds a placed stage to what the flow must never hand on: unconstrained endpoints, illegal
# macros, unconnected supplies and illegal cells. Constraints that match nothing are found in the
# stage's log. Each failure is a line in $stage_dir/checks.txt; the session ends with 1 on any.
source [file join [file dirname [info script]] load.tcl]

read_db $::env(PLACED_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_SETRC)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}
set report [open $stage_dir/checks.txt w]
proc verdict {name ok detail} {
    upvar report report failures failures
    puts $report [format "%-22s %s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { lappend failures $name }
}

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable setup_text { check_setup -verbose }
set missing [regexp -all -line {^Warning: There (is|are) \d+} $setup_text]
verdict constrained [expr {$missing == 0}] [string map {\n " "} [string trim $setup_text]]

# MACROS: placed and fixed, inside the core, on the site grid, apart from each other
set core [$block getCoreArea]
set boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % 54 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0} {
        lappend macro_faults "$name off the site grid"
    }
    dict for {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps $other"
        }
    }
    dict set boxes $name $box
}
verdict macros [expr {[llength $macro_faults] == 0}] "[dict size $boxes] macros [join $macro_faults {, }]"

# SUPPLIES: every supply pin on its net, and each net's grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
foreach net {VDD VSS} {
    verdict grid_$net [expr {[check_power_grid -net $net] == 1}] "check_power_grid -net $net"
}

# THRESHOLD VOLTAGES: SLVT on at most a quarter of the cells, by the specification
set counted 0
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} { incr fast }
}
set share [expr {100.0 * $fast / max(1, $counted)}]
verdict slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells" $share $counted]

# CELLS
set placement_failed [catch { sta::with_output_to_variable placement_text { check_placement -verbose } } message]
verdict placement [expr {!$placement_failed}] [string range [string map {\n " "} $message] 0 200]

close $report
if {[llength $failures]} {
    puts "checks: failed [join $failures { }]"
    exit 1
}
puts "checks: all passed"
