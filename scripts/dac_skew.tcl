source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)
# The SDC's DAC window is +-25 ps at the pins. Sign-off deducts tx_fclk's 10 ps uncertainty
# from it; here the uncertainty is taken off, so the slacks give the skew itself.
set window 25.0
set signoff_uncertainty 10.0
set_clock_uncertainty 0 [get_clocks tx_fclk*]

# SKEW OF EACH PIN
# Setup slack is the window less the data's lag behind its tx_fclk edge, hold slack the window
# less its lead; each takes the worse of the two edges, OCV included.
set report [open $::env(REPORT_DIR)/dac_skew_$corner.txt w]
set failed 0
foreach lane {0 1 2 3} {
    set lag -1e9
    set lead -1e9
    foreach port [get_ports [list dac${lane}_data* dac${lane}_frame]] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
            puts "dac_skew $corner lane $lane: FAIL [get_full_name $port] is not timed against tx_fclk$lane"
            exit 1
        }
        set port_lag [expr {$window - $setup}]
        set port_lead [expr {$window - $hold}]
        puts $report [format "%-16s lag %+7.1f lead %+7.1f" [get_full_name $port] $port_lag $port_lead]
        if {$port_lag > $lag} { set lag $port_lag; set lag_port [get_full_name $port] }
        if {$port_lead > $lead} { set lead $port_lead; set lead_port [get_full_name $port] }
    }
    set worst [expr {max($lag, $lead)}]
    set verdict [expr {$worst <= $window ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} { set failed 1 }
    puts [format "dac_skew %s lane %d: %s worst %.1f ps (limit %.0f; %.0f after the sign-off's uncertainty), data up to %.1f ps after tx_fclk%d (%s) and %.1f ps before it (%s)" \
        $corner $lane $verdict $worst $window [expr {$window - $signoff_uncertainty}] $lag $lane $lag_port $lead $lead_port]
}
close $report
if {!$::env(LAYOUT_TREE_BUILT)} {
    puts "note: the layout has no clock tree yet, so each lane's flops sit on one estimated core_clk net"
}
if {$failed} { exit 1 }
