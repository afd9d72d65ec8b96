# LIBRARIES OF ONE CORNER
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }

# NETLISTS
# The partition's netlist comes first, so the top links its four instances to it and not to a
# timing model.
read_verilog $::env(BRANCH_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dpd_top

# PARASITICS, the partition's once for each instance
read_spef $::env(TOP_SPEF)
foreach instance {u_branch0 u_branch1 u_branch2 u_branch3} {
    read_spef -path $instance $::env(BRANCH_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(TOP_SDC)
if {$::env(PROPAGATED_CLOCKS)} {
    set_propagated_clock [all_clocks]
}
file mkdir $::env(REPORT_DIR)
