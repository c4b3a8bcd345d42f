set timing_corners {slow fast}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set report_dir $::env(FLOW_DIR)/reports

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_placement.txt

# views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/6_final.v

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
report_design_area > $report_dir/6_final_area.txt
puts [exec cat $report_dir/6_final_area.txt]
