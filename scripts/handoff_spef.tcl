# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# UNANNOTATED DRIVERS
# A driver whose net reaches no other pin and no port has no wire to extract, so it is counted
# apart. Any other driver without parasitics fails the check.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set floating 0
set missing {}
foreach line [split $report \n] {
    if {![string match " *" $line]} continue
    set pin [get_pins [string trim $line]]
    set net [$pin net]
    if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
        incr floating
    } else {
        lappend missing [get_full_name $pin]
    }
}
set name "spef $::env(CHECK_NAME)"
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    puts "$name: FAIL no annotation report"
    exit 1
}
if {[llength $missing]} {
    puts "$name: FAIL [llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
    exit 1
}
set nets [llength [get_nets -hierarchical *]]
puts "$name: PASS every loaded driver annotated ($nets nets); $floating drivers reach no load"
