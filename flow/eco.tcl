# ECO on the routed database: timing, hold and slew repair on extracted wires, rerouted round by round
set timing_corners {slow fast}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_route.odb
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set report_dir $::env(FLOW_DIR)/reports

# The constraints choose the port budgets' reference register by its clock arrival, so the wires are
# extracted before they are read, and again after them for the loads that they set.
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules -allow_connection_faults
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing is the plain reading of the extracted wires, which came within 18 ps of the sign-off's setup slack
# (r06); the hold margin covers the sign-off's hold at FF, which read -18.6 ps where the flow read -0.9 ps.
# The router's reading of the sign-off with coupling (set_signoff_aim) read -996 ps of setup on this layout
# and asked for 3,412 hold buffers (r09), so it is not used.

extract_parasitics -for_timing {*}$rules -allow_connection_faults
report_worst_slack -max -digits 1 > $report_dir/5_eco_before.txt
report_tns -digits 1 >> $report_dir/5_eco_before.txt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_before.txt
puts [exec cat $report_dir/5_eco_before.txt]

# repair rounds, each routed in detail and extracted again; a round that loses is taken back
# With ECO_ROUNDS = 0 the routed database passes unchanged, with the route stage's counts.
if {$::env(ECO_ROUNDS) > 0} {
  set layers [split $::env(SIGNAL_LAYERS) -]
  repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [concat $rules -allow_connection_faults] \
    -route_args [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
                   -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ECO_TIME_LIMIT)]

  # markers that the router left, mended where it can
  set violations [finish_route]
  puts "eco: $violations router violations after the repairs"
}
set antennas [check_antennas -report_file $report_dir/5_eco_antennas.txt]

extract_parasitics -for_timing {*}$rules -allow_connection_faults
report_worst_slack -max -digits 1 > $report_dir/5_eco_slack.txt
report_tns -digits 1 >> $report_dir/5_eco_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_slack.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical.txt
puts [exec cat $report_dir/5_eco_slack.txt]

# the counts that the layout check reads: the global route's from the route stage, the rest from here
set file [open $report_dir/5_route_counts.txt]
set counts [read $file]
close $file
regexp -line {^overflow (\d+)$} $counts -> edges
if {$::env(ECO_ROUNDS) == 0} {
  regexp -line {^router_violations (\d+)$} $counts -> violations
}
set file [open $report_dir/5_eco_counts.txt w]
puts $file "overflow $edges"
puts $file "router_violations $violations"
puts $file "antennas $antennas"
close $file

write_db $::env(FLOW_DIR)/5_eco.odb
