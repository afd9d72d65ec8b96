source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)
set insertion_limit 600.0
set skew_limit 100.0
set clock [get_clocks core_clk]
set half_period [expr {[get_property $clock period] / 2.0}]

# CLOCK ARRIVAL AT EVERY FLOP
# Macros and clock gates are no sinks. A falling-edge flop is timed from the falling edge, so
# half a period comes off its arrival.
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(S?DF[FHL]*)} $master]} continue
    if {[regexp {^(SDFL|DFFL)} $master]} {
        set edge fall
        set offset $half_period
    } else {
        set edge rise
        set offset 0.0
    }
    set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
    lappend arrivals [list $late $early [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
    puts "clock_tree $corner: FAIL no flop on core_clk"
    exit 1
}

# INSERTION AND SKEW
# Skew is the spread of the late arrivals, the same derate on both ends.
set by_late [lsort -real -index 0 $arrivals]
lassign [lindex $by_late end] latest _ latest_pin
lassign [lindex $by_late 0] earliest _ earliest_pin
set first_early [lindex [lsort -real -index 1 $arrivals] 0 1]
set partition_flops [llength [lsearch -all -glob -index 2 $arrivals u_branch*]]
set skew [expr {$latest - $earliest}]
set skew_ocv [expr {$latest - $first_early}]

set report [open $::env(REPORT_DIR)/clock_tree_$corner.txt w]
foreach item $by_late { puts $report [format "%8.1f %8.1f %s" {*}$item] }
close $report

puts "latest:   [format %.1f $latest] ps $latest_pin"
puts "earliest: [format %.1f $earliest] ps $earliest_pin"
if {!$::env(CLOCK_TREE_BUILT)} {
    puts "note: the layout has no clock tree yet, so core_clk is one estimated net"
}
set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clock_tree %s: %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f; %.1f early to late), %d flops, %d in partitions" \
    $corner $verdict $latest $insertion_limit $skew $skew_limit $skew_ocv [llength $arrivals] $partition_flops]
if {$verdict ne "PASS"} { exit 1 }
