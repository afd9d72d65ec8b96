source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $::env(ROUTED_DB)
read_built_constraints
source_tool_hooks
source $::env(PLATFORM_SETRC)

# FILL
# Filler cells alone: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_pg.v

# CHECKS AND TIMING ON EXTRACTED WIRES
detailed_route -check_only -output_drc $stage_dir/final_drc.rpt
set block [ord::get_db_block]
puts "finish: [llength [$block getInsts]] instances"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
