set timing_corners {slow fast}
source flow/libraries.tcl
source tools/pnr.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
source flow/rc.tcl
source flow/repair.tcl
# The constraints choose the port budgets' reference register by its clock arrival, so the wires are
# estimated before they are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
source flow/bands.tcl
set report_dir $::env(FLOW_DIR)/reports

# supply taps
# With SUPPLY_TAPS = 1 each cell's power at SS, with the data inputs toggling TAP_INPUT_ACTIVITY of the
# cycles, sets the short M5 straps that flow/pdn_taps.tcl adds where a rail's modelled drop exceeds TAP_DROP.
if {$::env(SUPPLY_TAPS)} {
  set_power_activity -input -activity $::env(TAP_INPUT_ACTIVITY)
  report_power -corner slow -instances [get_cells *] -digits 3 > $report_dir/5_route_power.txt
  set tap_power [dict create]
  foreach line [split [exec cat $report_dir/5_route_power.txt] "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      dict set tap_power [string map {\\ {}} [lindex $line 4]] [lindex $line 3]
    }
  }
  puts "route: power of [dict size $tap_power] cells read for the supply taps"
  source flow/pdn_taps.tcl
}

# global route
if {$::env(ROUTE_LAYER_ADJUSTMENT) > 0} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
}
source flow/adjust.tcl
set congestion $report_dir/5_route_congestion.rpt
file delete $congestion
global_route -verbose -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
  -congestion_report_file $congestion
report_wire_length -summary -global_route > $report_dir/5_route_layers.txt

# The router's report lists one violation for each gcell edge that is short of tracks.
proc overflow {congestion} {
  if {![file exists $congestion]} {
    return 0
  }
  return [llength [regexp -all -inline -line {^violation type:} [exec cat $congestion]]]
}
set edges [overflow $congestion]
puts "route: $edges gcell edges short of tracks after global routing"

# usage across the centre cut
# Each guide box on a horizontal layer that spans the cut is one wire across it. Tracks are counted over
# the band's height at the layer's pitch, before supply straps and macro blockages.
set cut_x [expr {($core_left + $core_right) / 2}]
set guides $::env(FLOW_DIR)/5_route.guide
write_guides $guides
set bands [list south $core_bottom $south_top middle $south_top $macro_bottom \
  macro $macro_bottom $macro_top north $macro_top $core_top]
set crossings [dict create]
set file [open $guides]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x_min y_min x_max y_max layer
  if {$x_min >= $cut_x * $dbu || $x_max <= $cut_x * $dbu} {
    continue
  }
  set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
  foreach {band bottom top} $bands {
    if {$y >= $bottom && $y < $top} {
      dict incr crossings $band,$layer
    }
  }
}
close $file
file delete $guides
set file [open $report_dir/5_route_cut.txt w]
puts $file [format "wires across x = %.1f um by band and layer, from the global routes" $cut_x]
puts $file [format "%-7s %-6s %8s %8s %6s" band layer wires tracks usage]
foreach {band bottom top} $bands {
  foreach layer {M2 M4 M6} {
    set pitch [expr {[[[$db getTech] findLayer $layer] getPitch] / double($dbu)}]
    set tracks [expr {int(($top - $bottom) / $pitch)}]
    set wires [expr {[dict exists $crossings $band,$layer] ? [dict get $crossings $band,$layer] : 0}]
    puts $file [format "%-7s %-6s %8d %8d %5.0f%%" $band $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}
close $file
puts [exec cat $report_dir/5_route_cut.txt]

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/5_route_global_slack.txt
report_tns -digits 1 >> $report_dir/5_route_global_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/5_route_global_slack.txt
puts [exec cat $report_dir/5_route_global_slack.txt]

# repairs on the global routes
# New buffers are timed on estimates until their nets are routed, so repair and rerouting alternate for a
# few rounds. A round after the first is a trial, taken back with its wiring if it leaves the setup WNS
# worse, or more edges short than both the round before and ROUTE_OVERFLOW_LIMIT.
set kept_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set kept_edges $edges
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  if {$round > 1} {
    trial_begin
    file delete $congestion.kept
    if {[file exists $congestion]} {
      file copy -force $congestion $congestion.kept
    }
  }
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  set edges [overflow $congestion]
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "route: repair round %d, %d gcell edges short, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $round $edges $wns [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$round > 1 && ($wns < $kept_wns || $edges > max($kept_edges, $::env(ROUTE_OVERFLOW_LIMIT)))} {
    trial_end 0
    file delete $congestion
    if {[file exists $congestion.kept]} {
      file rename -force $congestion.kept $congestion
    }
    set edges $kept_edges
    puts [format "route: repair round %d taken back, setup WNS %.1f ps kept" $round $kept_wns]
    break
  }
  if {$round > 1} {
    trial_end 1
    file delete $congestion.kept
  }
  set kept_wns $wns
  set kept_edges $edges
}
report_worst_slack -max -digits 1 >> $report_dir/5_route_global_slack.txt
report_tns -digits 1 >> $report_dir/5_route_global_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/5_route_global_slack.txt

# Detailed routing starts only from global routes without overflow, unless a limit is set for a trial.
if {$edges > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $::env(FLOW_DIR)/5_route_global.odb
  error "$edges gcell edges are short of tracks, see $congestion; detailed routing not started"
}

# antennas
# The platform has no diode cell, and its technology LEF states no antenna rules, so the check should find
# nothing. Whatever it finds is left to the detailed router's own bridges and checked again after it.
set antennas [check_antennas -report_file $report_dir/5_route_antennas_global.txt]
puts "route: $antennas antenna violations on the global routes"

# detailed route
# A route that has not closed by its time limit stops with the violations that are left.
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
}
puts "route: $violations router violations"
set antennas [check_antennas -report_file $report_dir/5_route_antennas.txt]
puts "route: $antennas antenna violations after detailed routing"
set file [open $report_dir/5_route_counts.txt w]
puts $file "overflow $edges"
puts $file "router_violations $violations"
puts $file "antennas $antennas"
close $file

write_db $::env(FLOW_DIR)/5_route.odb
