read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set level $::env(DESIGN)
set block [ord::get_db_block]
set units [$block getDefUnits]
proc um {value} { expr {double($value) / $::units} }

# PARTITION UTILIZATION
# Standard cells and macros over the core; filler and decap cells added after routing don't count.
set target 52.0
set tolerance 3.0
if {$level eq "dpd_branch"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
    puts [format "layout dpd_branch: %s utilization %.1f%% (target %.0f%%, within %.0f points), cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
        $verdict $utilization $target $tolerance $cell_area $macro_area $core_area]
    if {$verdict ne "PASS"} { exit 1 }
    exit 0
}

# CHANNELS BETWEEN THE PARTITION STRIPS
# Branch 0 is northmost, so each channel lies between a strip's south edge and the next one's
# north edge. The east strip lies between the partitions and the die's east edge.
set channel_limit 12.0
set east_limit 12.0
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_branch"} { lappend strips [list [$inst getName] $inst] }
}
if {[llength $strips] != 4} {
    puts "layout dpd_top: FAIL [llength $strips] partitions, not 4"
    exit 1
}
set channels {}
set east 0.0
set previous ""
set failed 0
foreach strip [lsort -dictionary -index 0 $strips] {
    set box [[lindex $strip 1] getBBox]
    set east [expr {max($east, [um [expr {[[$block getDieArea] xMax] - [$box xMax]}]])}]
    if {$previous ne ""} {
        set channel [um [expr {[$previous yMin] - [$box yMax]}]]
        lappend channels [format %.1f $channel]
        if {$channel < 0 || $channel > $channel_limit} { set failed 1 }
    }
    set previous $box
}
if {$east > $east_limit} { set failed 1 }
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "layout dpd_top: %s channels %s um between the strips from north to south (limit %.0f), east strip %.3f um (limit %.0f)" \
    $verdict [join $channels {, }] $channel_limit $east $east_limit]
if {$failed} { exit 1 }
