# LIBRARIES AT TWO CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one session. Macros with a
# typical view alone take it at both corners; a partition brings its own SS and FF views.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

define_corners slow fast
foreach lib $::env(CELL_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CELL_LIBS_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source [file join [file dirname [info script]] settings.tcl]

proc source_tool_hooks {} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
        uplevel #0 [list source $::env(PNR_HOOKS)]
    }
}

# Constraints as they stand once the tree is built: port budgets against the registers' mean
# clock arrival, every clock propagated.
proc read_built_constraints {{mode func}} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    uplevel #0 [list read_sdc $::env(DESIGN_SDC)]
    set_propagated_clock [all_clocks]
}

# Hold in shift mode, repaired in func mode: the scan controls are let free, so that shift and
# reset bypass paths are timed too, and the inputs whose func minimum lies above shift mode's
# 0 get that minimum as well. Func setup stays in sight, so that padding for the tester never
# takes it (the observation inputs must meet both).
proc both_modes_view {} {
    foreach port $::scan_enables($::design) { unset_case_analysis [get_ports $port] }
    extra_hold_inputs
}

# The inputs' hold cases beyond func mode's own: shift mode's minimum, and flat timing's earlier
# reference.
proc extra_hold_inputs {} {
    foreach {ports clock} $::shift_hold_inputs($::design) {
        set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports $ports]
    }
    # Inputs whose flat hold reference lies before sign-off's get the difference in hand.
    foreach {ports clock} $::flat_hold_inputs($::design) {
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::flat_hold_offset}] -add_delay [get_ports $ports]
    }
}

# The padding takes LVT buffers alone: RVT ones slow down 2.4 times from FF to SS against the
# LVT clock tree's 1.55, and then no padding that meets shift hold at FF leaves an observation
# input its func capture window at SS.
proc repair_shift_hold {} {
    both_modes_view
    set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
    repair_timing -hold -hold_margin $::shift_hold_margin -max_buffer_percent 30 {*}$::hold_repair_options
    unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
    set_dont_use $::env(DONT_USE)
    unset_dont_use {SDF*}
    read_built_constraints func
}

# PORT BUFFERS
# Setup repair may take out a port's buffer once hold padding stands between the port and it: in
# the derivative's top of release 4.1 the padding buffer and the port buffer behind it both went
# at global route, and ant1_tdata[24] met two gates. Every signal port that meets a gate other
# than a buffer or a partition gets a buffer back at its pin, ahead of the hold repair. The ports
# held by case analysis in both modes are left out, as buffer_ports leaves them. Returns the
# ports mended.
proc port_buffer_misses {} {
    set block [ord::get_db_block]
    set misses {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[$bterm getName] in $::scan_enables($::design)} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![$master isBlock]} {
                lappend misses $bterm
                break
            }
        }
    }
    return $misses
}

proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended {}
    foreach bterm [port_buffer_misses] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT"} { error "output port $name is driven by a gate other than a buffer" }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::port_buffer_cell -net [[$bterm getNet] getName] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
        lappend mended $name
    }
    puts "port buffers: [llength $mended] restored[expr {[llength $mended] ? ": [join $mended { }]" : ""}]"
    return $mended
}
