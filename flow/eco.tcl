# ECO on the routed database: timing, hold and slew repair on extracted wires, rerouted round by round
set timing_corners {slow fast}
source flow/libraries.tcl
source tools/pnr.tcl
read_db $::env(FLOW_DIR)/5_route.odb
source flow/rc.tcl
source flow/repair.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set report_dir $::env(FLOW_DIR)/reports

# The constraints choose the port budgets' reference register by its clock arrival, so the wires are
# extracted before they are read, and again after them for the loads that they set.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_wires $rules 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing is the plain reading of the extracted wires, which came within 18 ps of the sign-off's setup slack
# (r06). The router's own estimate of the sign-off's coupling read -996 ps of setup on the layout of r09
# and asked for 3,412 hold buffers, so it is not used.

extract_wires $rules 1
report_worst_slack -max -digits 1 > $report_dir/5_eco_before.txt
report_tns -digits 1 >> $report_dir/5_eco_before.txt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_before.txt
report_electrical $report_dir/5_eco_electrical_before.txt
puts [exec cat $report_dir/5_eco_before.txt]

# repair rounds, each routed in detail and extracted again; a round that loses is taken back
if {$::env(ECO_ROUNDS) > 0} {
  set layers [split $::env(SIGNAL_LAYERS) -]
  repair_extracted $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
    $rules \
    [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
       -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ECO_TIME_LIMIT)]
}

# markers that the router left, mended where it can
set violations [mend_routes]
puts "eco: $violations router violations after the repairs"
set antennas [check_antennas -report_file $report_dir/5_eco_antennas.txt]

extract_wires $rules 1
report_worst_slack -max -digits 1 > $report_dir/5_eco_slack.txt
report_tns -digits 1 >> $report_dir/5_eco_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_slack.txt
report_electrical $report_dir/5_eco_electrical.txt
puts [exec cat $report_dir/5_eco_slack.txt]

# the counts that the layout check reads: the global route's from the route stage, the rest from here
set file [open $report_dir/5_route_counts.txt]
set counts [read $file]
close $file
regexp -line {^overflow (\d+)$} $counts -> edges
set file [open $report_dir/5_eco_counts.txt w]
puts $file "overflow $edges"
puts $file "router_violations $violations"
puts $file "antennas $antennas"
close $file

write_db $::env(FLOW_DIR)/5_eco.odb
