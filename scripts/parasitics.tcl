# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(DEF)

# PARASITICS FROM PLACEMENT
# The placed layout has no wires yet, so its nets are estimated from the placement with the
# platform's layer resistance and capacitance.
source $::env(PLATFORM_SETRC)
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "estimate_spef: FAIL no parasitics written to $::env(SPEF)"
    exit 1
}
puts "estimate_spef: wrote $::env(SPEF)"
