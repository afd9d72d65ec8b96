# Timing, utilization and threshold-voltage shares of a placed stage, into $stage_dir.
set block [ord::get_db_block]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $stage_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $stage_dir/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
check_setup -verbose > $stage_dir/check_setup.txt

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { incr flavours($flavour) }
}

set summary [open $stage_dir/summary.txt w]
puts $summary [format "design %s" $design]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
if {[info exists wns_before_repair]} { puts $summary [format "wns_before_repair_ps %.1f" $wns_before_repair] }
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach flavour {L R SL} label {LVT RVT SLVT} {
    puts $summary [format "%s_pct %.1f" $label [expr {100.0 * $flavours($flavour) / max(1, $cells)}]]
}
close $summary
