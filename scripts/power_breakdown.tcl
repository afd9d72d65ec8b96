# Power breakdown, OpenSTA part: loads a signed-off layout the way sign-off's
# power step loaded it (the libraries, database, parasitics, port loads and
# workload activity named in the run folder's power/power.tcl), writes each
# instance's power, then evaluates the registers and macros again with their
# data-side pin activity set to zero, to split off the clock-pin part.
#
# Run as:  openroad -no_splash -no_init -threads 4 -exit scripts/power_breakdown.tcl
# with the environment variables
#   POWER_RUN_DIR  a sign-off run folder (power/, activity/, layout/, parasitics/)
#   POWER_OUT      the folder to write into
#
# Writes into POWER_OUT:
#   run1.tsv  every leaf instance: instance, cell, internal_w, switching_w,
#             leakage_w, total_w, with the workload's activity as sign-off had it
#   run2.tsv  registers and macros, same columns, with every data, scan, reset
#             and enable input pin of the registers and macros at zero toggles
#             (each pin keeps its duty), clock pins as in the workload
#   run3.tsv  as run2.tsv, with the registers' and macros' outputs at zero
#             toggles as well: only the clock pins' own internal energy is left
#   pins.tsv  instance, cell, pin, direction, net for every signal pin
#   ports.tsv port, direction, net
#   macro_clock_pins.tsv  macro cell, clock pin (Liberty 'clock : true')
#   sta.done  written last, with the seconds each part took
# Any error ends the run with exit status 1 and no sta.done.

proc pb_fail {message} {
    puts "POWER BREAKDOWN ERROR: $message"
    exit 1
}

foreach var {POWER_RUN_DIR POWER_OUT} {
    if {![info exists ::env($var)] || $::env($var) eq ""} { pb_fail "$var is not set" }
}
set pb_run [file normalize $::env(POWER_RUN_DIR)]
set pb_out [file normalize $::env(POWER_OUT)]
set pb_power_dir [file join $pb_run power]
file mkdir $pb_out
file delete -force [file join $pb_out sta.done]

# Take the inputs from the run's own power script: only its 'set ::so::...' lines.
set pb_script [file join $pb_power_dir power.tcl]
if {![file readable $pb_script]} { pb_fail "no $pb_script" }
namespace eval ::so {}
set fh [open $pb_script]
foreach line [split [read $fh] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $fh
foreach var {libs odb spef annotate} {
    if {![info exists ::so::$var]} { pb_fail "power.tcl sets no ::so::$var" }
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate [file join $pb_power_dir ports.sdc]]] {
    if {![file readable $file]} { pb_fail "cannot read $file" }
}

set pb_t0 [clock milliseconds]
if {[catch {
    suppress_message STA 1212
    foreach lib $::so::libs { read_liberty $lib }
    read_db $::so::odb
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    cd $pb_power_dir
    source ports.sdc
    source $::so::annotate
} message]} { pb_fail "loading the design: $message" }
set pb_t_load [expr {([clock milliseconds] - $pb_t0) / 1000.0}]

# Clock pins of the macros, from their Liberty files.
set pb_macro_clock [dict create]
foreach lib $::so::libs {
    if {[regexp {asap7sc7p5t_} [file tail $lib]]} continue
    set fh [open $lib]
    set text [read $fh]
    close $fh
    if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} { pb_fail "no cell in $lib" }
    foreach {- pin} [regexp -all -inline {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true} $text] {
        dict lappend pb_macro_clock $cell $pin
    }
    if {![dict exists $pb_macro_clock $cell]} { pb_fail "no clock pin in $lib" }
}
set fh [open [file join $pb_out macro_clock_pins.tsv] w]
puts $fh "cell\tpin"
dict for {cell pins} $pb_macro_clock { foreach pin $pins { puts $fh "$cell\t$pin" } }
close $fh

# Registers: flip-flops and latches of the kit (clock gates are not registers).
proc pb_kind {cell} {
    if {[regexp {^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $cell]} { return register }
    if {[dict exists $::pb_macro_clock $cell]} { return macro }
    return other
}
proc pb_name {object} { return [string map {\\ {}} [get_full_name $object]] }
proc pb_power {inst} { return [sta::instance_power $inst [sta::cmd_scene]] }

set pb_t0 [clock milliseconds]
set run1 [open [file join $pb_out run1.tsv] w]
set pins [open [file join $pb_out pins.tsv] w]
puts $run1 "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tcell\tpin\tdirection\tnet"
set pb_special {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [pb_name $inst]
    puts $run1 [join [list $name $cell {*}[pb_power $inst]] \t]
    set kind [pb_kind $cell]
    if {$kind ne "other"} { lappend pb_special $inst $kind }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        puts $pins [join [list $name $cell [$pin port_name] [get_property $pin direction] [pb_name $net]] \t]
    }
}
close $run1
close $pins
set fh [open [file join $pb_out ports.tsv] w]
puts $fh "port\tdirection\tnet"
foreach port [get_ports *] {
    set pname [pb_name $port]
    set net [get_nets -quiet [get_full_name $port]]
    set nname [expr {$net eq "" ? "" : [pb_name $net]}]
    puts $fh [join [list $pname [get_property $port direction] $nname] \t]
}
close $fh
set pb_t_run1 [expr {([clock milliseconds] - $pb_t0) / 1000.0}]

# Set a pin's toggles to zero and keep its duty (its state probability).
proc pb_quiet {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { pb_fail "the workload gives no activity for $key" }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    incr ::pb_quieted
}
proc pb_write {file} {
    set fh [open $file w]
    puts $fh "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach {inst kind} $::pb_special {
        puts $fh [join [list [pb_name $inst] [get_property $inst ref_name] {*}[pb_power $inst]] \t]
    }
    close $fh
}

set pb_t0 [clock milliseconds]
set pb_quieted 0
foreach {inst kind} $pb_special {
    set cell [get_property $inst ref_name]
    set clocks [expr {$kind eq "register" ? {CLK} : [dict get $pb_macro_clock $cell]}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin direction] ne "input"} continue
        if {[$pin port_name] in $clocks} continue
        pb_quiet $pin
    }
}
set pb_quiet_inputs $pb_quieted
pb_write [file join $pb_out run2.tsv]
set pb_t_run2 [expr {([clock milliseconds] - $pb_t0) / 1000.0}]

set pb_t0 [clock milliseconds]
set pb_quieted 0
foreach {inst kind} $pb_special {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin direction] ni {output bidirect}} continue
        pb_quiet $pin
    }
}
set pb_quiet_outputs $pb_quieted
pb_write [file join $pb_out run3.tsv]
set pb_t_run3 [expr {([clock milliseconds] - $pb_t0) / 1000.0}]

set fh [open [file join $pb_out sta.done] w]
puts $fh "generated by scripts/power_breakdown.tcl from $pb_run"
puts $fh "load_s\t$pb_t_load"
puts $fh "run1_s\t$pb_t_run1"
puts $fh "run2_s\t$pb_t_run2"
puts $fh "run3_s\t$pb_t_run3"
puts $fh "registers_and_macros\t[expr {[llength $pb_special] / 2}]"
puts $fh "inputs_quieted\t$pb_quiet_inputs"
puts $fh "outputs_quieted\t$pb_quiet_outputs"
close $fh
puts "POWER BREAKDOWN STA FINISHED"
