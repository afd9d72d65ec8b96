# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(DEF)
source $::env(PLATFORM_SETRC)

# NETLIST BESIDE THE PARASITICS
# A net named like an instance makes its SPEF nodes read as that instance's pins, so such a net
# takes a suffix here. The netlist is written from the same layout, so both always agree.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "parasitics: $renamed nets renamed"
write_verilog $::env(NETLIST)

# PARASITICS
# A routed layout is extracted with the platform's rules. A placed one has no wires yet, so its
# nets are estimated from the placement with the platform's layer resistance and capacitance.
if {$::env(EXTRACT)} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "parasitics: FAIL nothing written to $::env(SPEF)"
    exit 1
}
puts "parasitics: wrote $::env(SPEF)"
