source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)
set period [get_property [get_clocks core_clk] period]

proc fail {text} {
    puts "latency_report $::corner: FAIL $text"
    exit 1
}

proc ps {time} { sta::time_sta_ui $time }

# WEST PORT REGISTERS
# The clock arrival at the flops loaded from each antenna port, early from the setup paths and
# late from the hold paths.
set table [open $::env(LATENCY_TABLE).part w]
puts $table "corner,period_ps,lane,antenna,pins,register_early_ps,register_late_ps,pin_earliest_ps,pin_latest_ps,latest_pin,earliest_pin"
foreach antenna {0 1} {
    set ports [get_ports ant${antenna}_tdata*]
    foreach side {max min} {
        set delays {}
        foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
            set capture [$path target_clk_edge]
            if {[get_name [$capture clock]] ne "core_clk" || [$capture transition] ne "^"} continue
            lappend delays [ps [$path target_clk_delay]]
        }
        if {[llength $delays] != 32} {
            fail "antenna $antenna: [llength $delays] register bits timed from ant${antenna}_tdata at $side, not 32"
        }
        set register($antenna,$side) [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$delays]
    }
}

# DAC PINS
# Arrival of the I half at each pin, launched by the rising core_clk edge at time 0 at the
# core_clk port, so clock insertion, clock to output and the east strip are all in it.
foreach lane {0 1 2 3} {
    set antenna [expr {$lane / 2}]
    set pins [get_ports [list dac${lane}_data* dac${lane}_frame]]
    if {[llength $pins] != 17} {
        fail "lane $lane has [llength $pins] DAC pins, not 17"
    }
    foreach side {max min} {
        set arrivals {}
        foreach path [find_timing_paths -rise_from [get_clocks core_clk] -to $pins -path_delay $side \
                -group_path_count 1000 -endpoint_path_count 1] {
            set capture [$path target_clk_edge]
            if {[get_name [$capture clock]] ne "tx_fclk$lane" || [$capture transition] ne "^"} {
                fail "lane $lane: [get_full_name [$path pin]] is timed against [get_name [$capture clock]]"
            }
            lappend arrivals [list [ps [$path data_arrival_time]] [get_full_name [$path pin]]]
        }
        if {[llength $arrivals] != [llength $pins]} {
            fail "lane $lane: [llength $arrivals] of [llength $pins] DAC pins have a $side path from the rising core_clk edge"
        }
        set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
        set pick($side) [lindex [lsort -real -index 0 $order $arrivals] 0]
    }
    puts $table [join [list $corner [format %.1f $period] $lane $antenna [llength $pins] \
        [format %.2f $register($antenna,max)] [format %.2f $register($antenna,min)] \
        [format %.2f [lindex $pick(min) 0]] [format %.2f [lindex $pick(max) 0]] \
        [lindex $pick(max) 1] [lindex $pick(min) 1]] ,]
    puts [format "latency_report %s lane %d: I half at the pins %.1f to %.1f ps after the core_clk edge" \
        $corner $lane [lindex $pick(min) 0] [lindex $pick(max) 0]]
}
close $table

# FORWARDED CLOCKS
# Each tx_fclk pin falls with the falling core_clk edge. Its arrival there is the capture clock
# delay of the DAC pins' falling-edge checks: early in setup, late in hold.
foreach lane {0 1 2 3} {
    set pins [get_ports [list dac${lane}_data* dac${lane}_frame]]
    set fall {}
    foreach side {max min} {
        set delays {}
        foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 2000 -endpoint_path_count 4] {
            set capture [$path target_clk_edge]
            if {[get_name [$capture clock]] eq "tx_fclk$lane" && [$capture transition] eq "v"} {
                lappend delays [ps [$path target_clk_delay]]
            }
        }
        if {![llength $delays]} { fail "lane $lane: no $side check at the falling tx_fclk$lane edge" }
        lappend fall [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$delays]
    }
    puts [format "latency_report %s lane %d: tx_fclk%d falls %.1f (early) to %.1f ps (late) after the falling core_clk edge" \
        $corner $lane $lane {*}$fall]
}
file rename -force $::env(LATENCY_TABLE).part $::env(LATENCY_TABLE)
puts "latency_report $corner: wrote $::env(LATENCY_TABLE)"
