proc sp_fail {message} {
    puts "STAGE POWER ERROR: $message"
    exit 1
}

foreach var {POWER_STAGE_DB POWER_ACTIVITY POWER_OUT POWER_LIMITS POWER_PARASITICS DESIGN_SDC PLATFORM_SETRC} {
    if {![info exists ::env($var)] || $::env($var) eq ""} { sp_fail "$var is not set" }
}
set sp_db [file normalize $::env(POWER_STAGE_DB)]
set sp_activity [file normalize $::env(POWER_ACTIVITY)]
set sp_out [file normalize $::env(POWER_OUT)]
set sp_parasitics $::env(POWER_PARASITICS)
set sp_block_mw [expr {[info exists ::env(POWER_BLOCK_MW)] ? $::env(POWER_BLOCK_MW) : ""}]
if {$sp_parasitics ni {placement global_routing}} { sp_fail "POWER_PARASITICS is $sp_parasitics" }
file mkdir $sp_out
file delete -force [file join $sp_out stage.done]

# LIBRARIES OF THE WORKLOAD'S SIGN-OFF RUN
set sp_run [file dirname [file dirname $sp_activity]]
set sp_script [file join $sp_run power power.tcl]
if {![file readable $sp_script]} { sp_fail "no $sp_script beside the activity" }
namespace eval ::so {}
set fh [open $sp_script]
foreach line [split [read $fh] \n] {
    if {[regexp {^set ::so::libs } $line]} { eval $line }
}
close $fh
if {![info exists ::so::libs]} { sp_fail "$sp_script sets no ::so::libs" }
foreach file [concat $::so::libs [list $sp_db $sp_activity $::env(POWER_LIMITS) $::env(DESIGN_SDC)]] {
    if {![file readable $file]} { sp_fail "cannot read $file" }
}

# Allowance per macro cell, from the [power] table of the limits.
set sp_allowance [dict create]
set fh [open $::env(POWER_LIMITS)]
set table ""
foreach line [split [read $fh] \n] {
    if {[regexp {^\s*\[\[?([^\]]+)\]} $line -> table]} continue
    if {$table eq "power" && [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)} $line -> cell value]} {
        dict set sp_allowance $cell $value
    }
}
close $fh

# LOAD AT TT
set sp_t0 [clock milliseconds]
if {[catch {
    suppress_message STA 1212
    foreach lib $::so::libs { read_liberty $lib }
    read_db $sp_db
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(DESIGN_SDC)
    source $::env(PLATFORM_SETRC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -$sp_parasitics
} message]} { sp_fail "loading the design: $message" }

# Macro and block cells and their clock pins, from their Liberty files.
set sp_macro_clock [dict create]
foreach lib $::so::libs {
    if {[regexp {asap7sc7p5t_} [file tail $lib]]} continue
    set fh [open $lib]
    set text [read $fh]
    close $fh
    if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} { sp_fail "no cell in $lib" }
    dict set sp_macro_clock $cell {}
    foreach {- pin} [regexp -all -inline {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true} $text] {
        dict lappend sp_macro_clock $cell $pin
    }
}

proc sp_name {object} { return [string map {\\ {}} [get_full_name $object]] }
proc sp_key {pin} { return [string map {\\ {} / .} [get_full_name $pin]] }
proc sp_power {inst} { return [sta::instance_power $inst [sta::cmd_scene]] }
proc sp_signal_pins {inst} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lappend pins $pin
    }
    return $pins
}

# KINDS OF INSTANCES
set sp_kind [dict create]
set sp_blocks 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [sp_name $inst]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        set kind fill
    } elseif {[string match spare_g* $name]} {
        set kind spare
    } elseif {[dict exists $sp_macro_clock $cell]} {
        if {[dict exists $sp_allowance $cell]} {
            set kind macro
        } else {
            set kind block
            incr sp_blocks
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $cell]} {
        set kind register
    } elseif {[string match ICG* $cell]} {
        set kind clock
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set kind hold
    } else {
        set kind combinational
        foreach pin [sp_signal_pins $inst] {
            if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { set kind clock }
        }
    }
    dict set sp_kind $inst $kind
}
# The clocks served only to find the clock network. Sign-off's power has none, and OpenSTA would
# give every pin of a clock network the clock's activity over the workload's and the gates' own.
if {[catch {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} { delete_generated_clock $clock }
    }
    delete_clock [all_clocks]
} message]} { sp_fail "removing the clocks: $message" }
if {[llength [all_clocks]]} { sp_fail "[llength [all_clocks]] clocks left after removing them" }

if {$sp_blocks && $sp_block_mw eq ""} { sp_fail "$sp_blocks hardened block instances and no POWER_BLOCK_MW" }
set sp_t_load [expr {([clock milliseconds] - $sp_t0) / 1000.0}]

# WORKLOAD ACTIVITY
# The place and route tool has no per-pin setters of OpenSTA's inner API, which the activity
# file calls. They are built here on set_power_activity, whose density is per user time unit.
set sp_t0 [clock milliseconds]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
}
if {[catch { source $sp_activity } message]} { sp_fail "sourcing $sp_activity: $message" }
if {![array exists ::so::activity]} { sp_fail "$sp_activity holds no activity" }
proc sp_is_user {pin} { return [expr {[lindex [get_property $pin activity] 2] eq "user"}] }

# Share of register and macro pins that the workload annotated.
set sp_special_pins 0
set sp_special_annotated 0
set sp_all_pins 0
set sp_all_annotated 0
set fh [open [file join $sp_out unannotated.tsv] w]
puts $fh "pin\tkind\tactivity"
dict for {inst kind} $sp_kind {
    if {$kind eq "fill"} continue
    foreach pin [sp_signal_pins $inst] {
        set user [sp_is_user $pin]
        if {!$user} { puts $fh [join [list [sp_key $pin] $kind [get_property $pin activity]] \t] }
        incr sp_all_pins
        incr sp_all_annotated $user
        if {$kind in {register macro}} {
            incr sp_special_pins
            incr sp_special_annotated $user
        }
    }
}
close $fh
set sp_share [expr {$sp_special_pins ? double($sp_special_annotated) / $sp_special_pins : 0.0}]
puts [format "stage power: annotated %d of %d register and macro pins (%.2f%%), %d of %d pins in all" \
    $sp_special_annotated $sp_special_pins [expr {100 * $sp_share}] $sp_all_annotated $sp_all_pins]
if {$sp_share < 0.9} {
    sp_fail [format "the workload annotates %.2f%% of the register and macro pins, less than 90%%" [expr {100 * $sp_share}]]
}

# CLOCK GATES NEW IN THE DESIGN
# A gate that the workload never saw passes its clock only in the cycles its enable is high.
# Its output and every pin of the buffered net down to the clock pins it feeds take the clock's
# toggle rate times the enable's duty. The macro clock pins would otherwise keep the ungated
# clock's activity, which the workload recorded under the same names.
set sp_enable_of {wclk wen_in rclk ren_in clk ce_in}
set fh [open [file join $sp_out gates.tsv] w]
puts $fh "gate\tclock_toggles_per_s\tenable_duty\tsource\tgated_toggles_per_s\tsinks"
set sp_gates 0
dict for {inst kind} $sp_kind {
    if {$kind ne "clock" || ![string match ICG* [get_property $inst ref_name]]} continue
    foreach pin [sp_signal_pins $inst] { set gate_pin([$pin port_name]) $pin }
    foreach port {CLK ENA GCLK} {
        if {![info exists gate_pin($port)]} { sp_fail "clock gate [sp_name $inst] has no $port on a net" }
    }
    set clock_pin $gate_pin(CLK)
    set enable_pin $gate_pin(ENA)
    set gated_pin $gate_pin(GCLK)
    array unset gate_pin
    if {[sp_is_user $gated_pin]} continue
    incr sp_gates

    # The gated net through buffers and inverters to its sinks.
    set path [list $gated_pin]
    set sinks {}
    set nets [list [$gated_pin net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [$load instance]
            set load_cell [get_property $load_inst ref_name]
            lappend path $load
            if {[regexp {^(BUF|INV|HB[0-9]|CKINV)} $load_cell]} {
                foreach out [get_pins -of_objects $load_inst -filter "direction == output"] {
                    lappend path $out
                    lappend nets [$out net]
                }
            } else {
                lappend sinks $load
            }
        }
    }

    # Enable duty: the macro's own enable in the workload, else OpenSTA's propagation.
    set duties {}
    foreach sink $sinks {
        set cell [get_property [$sink instance] ref_name]
        set port [$sink port_name]
        if {![dict exists $sp_macro_clock $cell] || ![dict exists $sp_enable_of $port]} continue
        set key "[sp_key [$sink instance]].[dict get $sp_enable_of $port]"
        if {[info exists ::so::activity($key)]} { lappend duties [lindex $::so::activity($key) 1] $key }
    }
    if {[llength $duties]} {
        set total 0.0
        foreach {duty key} $duties { set total [expr {$total + $duty}] }
        set duty [expr {$total / ([llength $duties] / 2)}]
        set source "workload [join [dict values $duties] {, }]"
    } else {
        set duty [lindex [get_property $enable_pin activity] 1]
        set source "propagated at [sp_key $enable_pin] ([lindex [get_property $enable_pin activity] 2])"
    }
    lassign [get_property $clock_pin activity] clock_density clock_duty
    set density [expr {$clock_density * $duty}]
    foreach pin $path { sta::set_power_pin_activity $pin $density [expr {$clock_duty * $duty}] }
    set sink_names [lmap sink $sinks { sp_key $sink }]
    puts $fh [join [list [sp_name $inst] $clock_density $duty $source $density [join $sink_names " "]] \t]
    puts [format "stage power: gate %s enable duty %.6f from %s, %.4g toggles/s to %s" \
        [sp_name $inst] $duty $source $density [join $sink_names " "]]
}
close $fh
puts "stage power: $sp_gates clock gates new to the workload"
set sp_t_activity [expr {([clock milliseconds] - $sp_t0) / 1000.0}]

# POWER OF EVERY INSTANCE
set sp_t0 [clock milliseconds]
set fh [open [file join $sp_out instances.tsv] w]
puts $fh "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sp_special {}
dict for {inst kind} $sp_kind {
    set power [sp_power $inst]
    puts $fh [join [list [sp_name $inst] [get_property $inst ref_name] $kind {*}$power] \t]
    dict set sp_run1 $inst $power
    if {$kind in {register macro}} { lappend sp_special $inst }
}
close $fh

# Registers and macros again: data-side inputs at zero toggles, then outputs too. Each pin
# keeps its duty, so that state-dependent clock energy keeps its weights. The duties are read
# before any is set, because every setting makes OpenSTA propagate the activity anew.
proc sp_quiet {directions} {
    set quiet {}
    foreach inst $::sp_special {
        set kind [dict get $::sp_kind $inst]
        set clocks [expr {$kind eq "register" ? {CLK} : [dict get $::sp_macro_clock [get_property $inst ref_name]]}]
        foreach pin [sp_signal_pins $inst] {
            if {[get_property $pin direction] ni $directions || [$pin port_name] in $clocks} continue
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
}
sp_quiet input
foreach inst $sp_special { dict set sp_run2 $inst [sp_power $inst] }
sp_quiet {output bidirect}
foreach inst $sp_special { dict set sp_run3 $inst [sp_power $inst] }
set sp_t_power [expr {([clock milliseconds] - $sp_t0) / 1000.0}]

# CATEGORIES
set sp_categories {
    "clock tree buffers and gates" "register clock pins" "registers, data side" "combinational logic"
    "hold buffers" "macro clock pins" "macros, other pins and leakage" "macro allowance of the limits"
    "partitions" "partition pins and output nets" "spare cells" "fill, tap and decap cells"
}
foreach category $sp_categories { dict set sp_sum $category 0.0; dict set sp_count $category 0 }
proc sp_add {category watts {count 1}} {
    dict set ::sp_sum $category [expr {[dict get $::sp_sum $category] + $watts}]
    dict set ::sp_count $category [expr {[dict get $::sp_count $category] + $count}]
}
set sp_macro_count [dict create]
dict for {inst kind} $sp_kind {
    lassign [dict get $sp_run1 $inst] internal switching leakage total
    switch $kind {
        fill          { sp_add "fill, tap and decap cells" $total }
        spare         { sp_add "spare cells" $total }
        clock         { sp_add "clock tree buffers and gates" $total }
        hold          { sp_add "hold buffers" $total }
        combinational { sp_add "combinational logic" $total }
        register {
            set clock [lindex [dict get $sp_run3 $inst] 0]
            sp_add "register clock pins" $clock
            sp_add "registers, data side" [expr {$total - $clock}]
        }
        macro {
            set clock [lindex [dict get $sp_run3 $inst] 0]
            sp_add "macro clock pins" $clock
            sp_add "macros, other pins and leakage" [expr {$total - $clock}]
            set cell [get_property $inst ref_name]
            sp_add "macro allowance of the limits" [expr {[dict get $sp_allowance $cell] / 1000.0}]
            dict incr sp_macro_count $cell
        }
        block {
            sp_add "partitions" [expr {$sp_block_mw / 1000.0}]
            sp_add "partition pins and output nets" $total
        }
    }
}

set fh [open [file join $sp_out categories.tsv] w]
puts $fh "# generated by scripts/stage_power.tcl from $sp_db with $sp_activity"
puts $fh "category\tmw\tinstances"
set sp_total 0.0
foreach category $sp_categories {
    set value [expr {1000.0 * [dict get $sp_sum $category]}]
    set sp_total [expr {$sp_total + $value}]
    puts $fh [format "%s\t%.4f\t%d" $category $value [dict get $sp_count $category]]
    puts [format "stage power: %-34s %10.4f mW  %6d" $category $value [dict get $sp_count $category]]
}
puts $fh [format "total\t%.4f\t%d" $sp_total [dict size $sp_kind]]
close $fh
dict for {cell count} $sp_macro_count {
    puts [format "stage power: allowance %s x%d at %s mW each (limits)" $cell $count [dict get $sp_allowance $cell]]
}
if {$sp_blocks} { puts "stage power: partitions $sp_blocks instances counted at $sp_block_mw mW each (POWER_STAGE_BLOCK_MW)" }
puts [format "stage power: total %.4f mW" $sp_total]

set fh [open [file join $sp_out stage.done] w]
puts $fh "generated by scripts/stage_power.tcl"
puts $fh "database\t$sp_db"
puts $fh "activity\t$sp_activity"
puts $fh "parasitics\t$sp_parasitics"
puts $fh "register_macro_pins\t$sp_special_pins"
puts $fh "register_macro_pins_annotated\t$sp_special_annotated"
puts $fh "pins\t$sp_all_pins"
puts $fh "pins_annotated\t$sp_all_annotated"
puts $fh "new_clock_gates\t$sp_gates"
puts $fh "total_mw\t$sp_total"
puts $fh "load_s\t$sp_t_load"
puts $fh "activity_s\t$sp_t_activity"
puts $fh "power_s\t$sp_t_power"
close $fh
puts "STAGE POWER FINISHED"
