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

# surplus hold buffers
# Hold repair on the global routes pads input paths for wires that detailed routing then shortens: on r14's
# layout the endpoints that missed setup at SS in the sign-off had 46 to 71 ps of hold slack at FF, behind
# up to six hold buffers each. A hold buffer on a path under the setup margin at SS is taken out where the
# hold slack through it at FF, less its own delay and a guard, still meets the hold margin, and the nets
# that it joined are routed again.
set block [ord::get_db_block]
set late [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 100000 -endpoint_path_count 1]
set hold_buffers {}
foreach path $late {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_property $pin direction] eq "output" && [regexp {^hold\d+$} [get_full_name $inst]]} {
      lappend hold_buffers [get_full_name $inst]
    }
  }
}
set guard 3.0
set removed {}
set touched {}
global_route -start_incremental
foreach name [lsort -unique $hold_buffers] {
  set through [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y]] 0]
  if {$through eq ""} continue
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  if {[get_property $through slack] - $delay - $guard < $::env(ECO_HOLD_MARGIN)} continue
  set inst [$block findInst $name]
  lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  remove_buffers $name
  lappend removed $name
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set file [open $report_dir/5_eco_hold_buffers.txt w]
puts $file "[llength $removed] of [llength [lsort -unique $hold_buffers]] hold buffers on paths under the setup margin taken out"
foreach name $removed {
  puts $file $name
}
close $file
puts "eco: [llength $removed] of [llength [lsort -unique $hold_buffers]] hold buffers taken out"
if {[llength $removed] > 0} {
  set layers [split $::env(SIGNAL_LAYERS) -]
  detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ECO_TIME_LIMIT) -verbose 1
  extract_wires $rules 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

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
