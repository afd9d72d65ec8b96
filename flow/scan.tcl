# SCAN FLOP SWAP
# The kit's scan flops (SDFH, SDFL) have QN only, like the DFFHQN and DFFLQN that synthesis
# maps to, so each flop keeps its D, CLK and QN nets. Until the chains are stitched, each SI
# reads its own flop's QN.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} {
        return "SDF${edge}x${size}_ASAP7_75t_${flavour}"
    }
    return ""
}

proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${name}_qn"]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set placed [$inst isPlaced]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        if {$group ne "NULL"} { $group addInst $flop }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect [dict get $nets QN]
        if {$placed} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus PLACED
        }
        incr swapped
    }
    return $swapped
}

# SCAN STITCHING
# One chain per scan_in port, never mixing clock domains. Flops are taken by clock, falling-edge
# flops first, then by place: columns of the given width from west to east, up one column and
# down the next, so that no link of the chain is much longer than a column is wide.
proc flop_clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    # Clock gates and buffers are followed back to the net that enters them.
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
            }
        } else {
            break
        }
    }
    return [$net getName]
}

# The plan is a list of {scan_in_port clock_port}. Each clock's flops are shared out over the
# chains that name it; a clock that no chain names is an error. Chains never mix clocks.
proc stitch_scan_chains {plan column_width} {
    set block [ord::get_db_block]

    set domains {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} continue
        # Spare flops stay off the chains: a metal-only change may take one.
        if {[string match spare_* [$inst getName]]} continue
        set edge [expr {[string match SDFL* $master] ? 0 : 1}]
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * 1000.0))}]
        set along [expr {$column % 2 ? -$y : $y}]
        dict lappend domains [flop_clock_root $inst] [list $edge $column $along $inst]
    }

    set chains_of {}
    foreach entry $plan {
        lassign $entry scan_in clock
        dict lappend chains_of $clock $scan_in
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $chains_of $clock]} {
            error "scan flops on clock $clock, which no scan chain names"
        }
    }

    set report {}
    dict for {clock scan_ins} $chains_of {
        if {![dict exists $domains $clock]} {
            error "scan chain [join $scan_ins { }] names clock $clock, which clocks no scan flop"
        }
        # Falling-edge flops first, then by column and along the column.
        set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
            [dict get $domains $clock]]]] { lindex $item 3 }]
        set length [expr {int(ceil(double([llength $flops]) / [llength $scan_ins]))}]
        set part 0
        foreach scan_in $scan_ins {
            set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
            incr part
            # A chain never ends on a synchroniser's first stage: such a flop trades places with
            # the nearest one before it.
            set other [expr {[llength $members] - 2}]
            while {$other >= 0 && [string match *first_stage* [[lindex $members end] getName]]} {
                set last [lindex $members end]
                lset members end [lindex $members $other]
                lset members $other $last
                incr other -1
            }
            set scan_out [string map {scan_in scan_out} $scan_in]
            connect_chain [[$block findBTerm $scan_in] getNet] $members [$block findBTerm $scan_out]
            lappend report [list $scan_in $scan_out $clock [llength $members]]
        }
    }
    return $report
}

# Threads the flops from the scan input's net and hands the last QN to the scan output port.
proc connect_chain {previous flops out_term} {
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    move_port_from_tie $out_term $previous
}

# The RTL ties scan outputs low; the port leaves the tie for the chain's last net.
proc move_port_from_tie {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        remove_unloaded_tie $old
    }
    $term connect $net
}

proc remove_unloaded_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $net
    }
}

# Nets reached from a net through buffers alone, the net itself first.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets {*}[buffered_nets [$out getNet]] }
    }
    return $nets
}

# Partition chains at the top: scan_in[2n+k] enters partition n's scan_in[k], and its scan_out[k]
# leaves on scan_out[2n+k], as the RTL connects them, with port buffers between. The stitching
# leaves them alone.
proc partition_chains {partitions chains_each} {
    set block [ord::get_db_block]
    set report {}
    set index 0
    foreach partition $partitions {
        for {set k 0} {$k < $chains_each} {incr k} {
            set port [expr {$index * $chains_each + $k}]
            set in_net [[$partition findITerm "scan_in\[$k\]"] getNet]
            set out_net [[$partition findITerm "scan_out\[$k\]"] getNet]
            if {$in_net eq "NULL" || $in_net ni [buffered_nets [[$block findBTerm "scan_in\[$port\]"] getNet]]} {
                error "[$partition getName] scan_in\[$k\] is not on the port scan_in\[$port\]"
            }
            if {$out_net eq "NULL" || [[$block findBTerm "scan_out\[$port\]"] getNet] ni [buffered_nets $out_net]} {
                error "[$partition getName] scan_out\[$k\] is not on the port scan_out\[$port\]"
            }
            lappend report [list scan_in\[$port\] scan_out\[$port\] [$partition getName]]
        }
        incr index
    }
    return $report
}
