source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)
set lanes {0 1 2 3}
# Uncertainty is taken off, so that each slack gives the data's offset from its edge alone.
set_clock_uncertainty 0 [get_clocks tx_fclk*]

proc fail {text} {
    puts "lane_report $::corner: FAIL $text"
    exit 1
}

# LAG AND LEAD OF EACH PIN AT EACH EDGE
# The SDC puts the window at -W (max) and +W (min) around each tx_fclk edge, so that the setup
# slack is W less the lag of the data behind its edge and the hold slack W less its lead. The
# margin of each path gives W back. A transition launched on the rising core_clk edge belongs to
# tx_fclk's rising edge, one launched on the falling edge to its falling edge.
set table [open $::env(LANE_TABLE).part w]
puts $table "corner,lane,pin,edge,lag_ps,lead_ps,window_ps,lag_start,lead_start"
foreach lane $lanes {
    set pins [get_ports [list dac${lane}_data* dac${lane}_frame]]
    if {[llength $pins] != 17} {
        fail "lane $lane has [llength $pins] DAC pins, not 17"
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach edge {rise fall} {
            set row [list $corner $lane $name $edge]
            set offsets {}
            set starts {}
            foreach side {max min} {
                set path [lindex [find_timing_paths -${edge}_from [get_clocks core_clk] -to $pin -path_delay $side] 0]
                if {$path eq ""} {
                    fail "lane $lane: no $side path from the $edge core_clk edge to $name"
                }
                set capture [$path target_clk_edge]
                set capture_clock [get_name [$capture clock]]
                set capture_edge [expr {[$capture transition] eq "^" ? "rise" : "fall"}]
                if {$capture_clock ne "tx_fclk$lane" || $capture_edge ne $edge} {
                    fail "lane $lane: $name is timed against the $capture_edge edge of $capture_clock"
                }
                set slack [get_property $path slack]
                set window [expr {-[sta::time_sta_ui [$path margin]]}]
                if {![string is double -strict $slack] || $window <= 0} {
                    fail "lane $lane: $name has slack '$slack' and window '$window' at the $edge edge"
                }
                lappend offsets [expr {$window - $slack}]
                lappend starts [get_full_name [get_property $path startpoint]]
            }
            lassign $offsets lag lead
            puts $table [join [list {*}$row [format %.2f $lag] [format %.2f $lead] [format %.2f $window] {*}$starts] ,]
        }
    }
    puts "lane_report $corner lane $lane: [llength $pins] pins at both edges"
}
close $table
file rename -force $::env(LANE_TABLE).part $::env(LANE_TABLE)
puts "lane_report $corner: wrote $::env(LANE_TABLE)"
