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

# later clocks for input registers
# An input path misses where its register's leaf is early against the budgets' reference, the mean arrival at
# the port registers: port 2's tags_freed registers were clocked 61 ps before it and missed setup by up to
# 16.1 ps on extracted wires (r21). With ECO_INPUT_CLOCK_DELAY set, each register that an input port reaches
# with less than ECO_INPUT_CLOCK_SLACK ps of setup at SS gets its clock through one such buffer on its leaf
# net, if its own paths keep ECO_INPUT_CLOCK_ROOM ps of setup at SS and its inputs as much of hold at FF.
set delayed 0
if {$::env(ECO_INPUT_CLOCK_DELAY) ne ""} {
  if {$::env(ECO_INPUT_CLOCK_DELAY) ni $::env(CLOCK_BUFFERS)} {
    error "eco: ECO_INPUT_CLOCK_DELAY $::env(ECO_INPUT_CLOCK_DELAY) is none of CLOCK_BUFFERS"
  }
  set room $::env(ECO_INPUT_CLOCK_ROOM)
  set clock_loads [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
      -slack_max $::env(ECO_INPUT_CLOCK_SLACK) -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential] || [info exists input_clock_seen($name)]} continue
    set input_clock_seen($name) 1
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set onward [lindex [find_timing_paths -from $inst -path_delay max -corner slow] 0]
    if {$onward ne "" && [get_property $onward slack] < $room} continue
    set inward [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$inward ne "" && [get_property $inward slack] < $room + $::env(ECO_HOLD_MARGIN)} continue
    foreach inst_pin [get_pins -of_objects $inst] {
      if {[get_property $inst_pin lib_pin_name] eq "CLK"} {
        dict lappend clock_loads [[$clock_pin getNet] getName] $inst_pin
      }
    }
  }
  unset_dont_use $::env(ECO_INPUT_CLOCK_DELAY)
  set index 0
  dict for {net pins} $clock_loads {
    insert_buffer -load_pins $pins -buffer_cell $::env(ECO_INPUT_CLOCK_DELAY) \
      -buffer_name eco_clock_delay$index -net_name eco_clock_delayed$index
    lappend touched $net eco_clock_delayed$index
    incr index
    incr delayed [llength $pins]
  }
  set_dont_use $::env(ECO_INPUT_CLOCK_DELAY)
  detailed_placement
  puts "eco: $delayed input registers on $index leaf nets clocked one $::env(ECO_INPUT_CLOCK_DELAY) later"
}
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
if {[llength $removed] > 0 || $delayed > 0} {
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
