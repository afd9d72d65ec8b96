source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/hold_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/setup_ends_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/hold_ends_${mode}_$corner.txt

# A run with no clock or no timed path can judge nothing.
if {[llength [all_clocks]] == 0} {
    puts "flat_timing $mode $corner: FAIL the constraints define no clock"
    exit 1
}

# SLACK IN PS
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {$setup_wns > 1e6 || $hold_wns > 1e6} {
    puts "flat_timing $mode $corner: FAIL no path was timed"
    exit 1
}
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts [format "flat_timing %s %s: %s setup WNS %+.1f ps TNS %.1f ps, hold WNS %+.1f ps TNS %.1f ps" \
    $mode $corner $verdict $setup_wns $setup_tns $hold_wns $hold_tns]
if {$verdict ne "PASS"} { exit 1 }
