# Timing at both corners, clock latency, area and utilization of a stage, into $stage_dir.

proc corner_slack {corner delay} {
    sta::with_output_to_variable text { report_checks -corner $corner -path_delay $delay -format slack_only -digits 1 }
    set worst ""
    foreach {- value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return [expr {$worst eq "" ? "nan" : $worst}]
}

proc clock_latency {corner} {
    sta::with_output_to_variable text { report_clock_latency -clock core_clk -corner $corner -digits 1 }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} { return {nan nan} }
    list $early $late
}

proc report_stage {name} {
    set stage_dir $::stage_dir
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
            > $stage_dir/${name}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
            > $stage_dir/${name}_hold_$corner.txt
        report_clock_latency -corner $corner -digits 1 > $stage_dir/${name}_latency_$corner.txt
        report_clock_skew -corner $corner -digits 1 >> $stage_dir/${name}_latency_$corner.txt
    }
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
        > $stage_dir/${name}_setup_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${name}_electrical.txt

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match BUF* [$master getName]]} { incr buffers }
    }

    set summary [open $stage_dir/${name}_summary.txt w]
    puts $summary [format "stage %s" $name]
    puts $summary [format "setup_slow_wns_ps %s" [corner_slack slow max]]
    puts $summary [format "setup_fast_wns_ps %s" [corner_slack fast max]]
    puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_slow_wns_ps %s" [corner_slack slow min]]
    puts $summary [format "hold_fast_wns_ps %s" [corner_slack fast min]]
    puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
    foreach corner {slow fast} {
        lassign [clock_latency $corner] early late
        puts $summary [format "latency_%s_ps %s %s" $corner $early $late]
    }
    puts $summary [format "cells %d" $cells]
    puts $summary [format "buffers %d" $buffers]
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $summary
    puts "[string repeat = 20] $name"
    puts [string trim [read [set file [open $stage_dir/${name}_summary.txt]]]]
    close $file
}
