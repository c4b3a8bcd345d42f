set timing_corners {slow fast}
source flow/libraries.tcl
source tools/pnr.tcl
read_db $::env(FLOW_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set report_dir $::env(FLOW_DIR)/reports

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_placement.txt

# wiring
# Opens, dead ends and rings by metal alone; the count goes to the layout check.
set faults [count_wiring_faults]
set file [open $report_dir/6_final_counts.txt w]
puts $file "wiring $faults"
close $file
puts "final: $faults wiring faults"

# views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/6_final.v

# parasitics
# Shorts and opens that routing left are counted by the router and the wiring check, and the layout check
# judges those counts, so extraction keeps its result despite them.
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
report_design_area > $report_dir/6_final_area.txt
puts [exec cat $report_dir/6_final_area.txt]
