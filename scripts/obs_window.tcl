source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)

# CAPTURE OF EACH LINK
# The SDC holds obsN_data and obsN_valid stable from 150 ps before to 150 ps after each fb_clkN
# edge at the pins, on both edges.
set failed 0
foreach link {0 1} {
    set inputs [get_ports [list obs${link}_data* obs${link}_valid]]
    report_checks -from $inputs -path_delay min_max -group_path_count 4 -fields {slew cap} -digits 1 \
        > $::env(REPORT_DIR)/obs_window_${link}_$corner.txt
    # A path found later frees the ones found before, so each is read at once.
    set setup [lindex [find_timing_paths -from $inputs -path_delay max] 0]
    if {$setup eq ""} {
        puts "obs_window $corner link $link: FAIL no timed path from the link's pins"
        exit 1
    }
    set setup_slack [get_property $setup slack]
    set setup_end [get_full_name [get_property $setup endpoint]]
    set hold [lindex [find_timing_paths -from $inputs -path_delay min] 0]
    set hold_slack [get_property $hold slack]
    set hold_end [get_full_name [get_property $hold endpoint]]
    set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} { set failed 1 }
    puts [format "obs_window %s link %d: %s setup slack %+.1f ps at %s, hold slack %+.1f ps at %s" \
        $corner $link $verdict $setup_slack $setup_end $hold_slack $hold_end]
}
if {$failed} { exit 1 }
