source flow/libraries.tcl
source tools/pnr.tcl
read_db $::env(FLOW_DIR)/2_scan.odb
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
source flow/repair.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# fences
source flow/bands.tcl
source flow/fences.tcl
if {$::env(FENCES)} {
  source flow/regions.tcl
}
if {$::env(PORT_FENCE_WIDTH) > 0} {
  source flow/port_fences.tcl
}

# The placer's routability mode and the global router share the layers' capacity adjustment.
if {$::env(ROUTE_LAYER_ADJUSTMENT) > 0} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
}
if {$::env(MACRO_BAND_IN_PLACEMENT)} {
  source flow/adjust.tcl
}

# Free sites beside the response lanes' cells, where the detailed router's violations gather
if {$::env(LANE_PADDING) > 0} {
  set lane_cells [get_cells -quiet u_port*.u_lane*]
  puts "place: $::env(LANE_PADDING) sites of padding beside [llength $lane_cells] lane cells"
  set_placement_padding -instances $lane_cells -left $::env(LANE_PADDING) -right $::env(LANE_PADDING)
}

# first placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)

if {$::env(FENCES) || $::env(PORT_FENCE_WIDTH) > 0} {
  drop_fences
}
# With the port fences the placer ends its routability steps early and leaves the buses over the macro band
# crowded, so the placement is spread again from where the fences left it, with no fence.
if {$::env(PORT_FENCE_WIDTH) > 0} {
  global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
}

# scan chains by location
source flow/stitch.tcl

# ports and electrical repair
# Every port keeps its own buffer through the later repairs, which would else take some out.
keep_port_buffers
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_electrical

# timing repair before the clock tree
repair_timing -setup

# slews that the timing repair left
repair_electrical

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/3_place_slack.txt
report_tns -digits 1 >> $report_dir/3_place_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/3_place_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/3_place_paths.txt
report_electrical $report_dir/3_place_electrical.txt
report_design_area > $report_dir/3_place_area.txt

# setup slack by unit
# A unit is the first part of an endpoint's name (u_port3, u_allocator), and ports count as one unit.
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set name [get_full_name $pin]
  set unit [expr {[get_property $pin is_port] ? "ports" : [lindex [split $name .] 0]}]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack 0 $name]
  }
  lassign [dict get $worst $unit] unit_slack failing endpoint
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $unit_slack} {
    set unit_slack $slack
    set endpoint $name
  }
  dict set worst $unit [list $unit_slack $failing $endpoint]
}
set file [open $report_dir/3_place_units.txt w]
puts $file [format "%-12s %9s %8s  %s" unit slack failing "worst endpoint"]
foreach unit [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $unit] slack failing endpoint
  puts $file [format "%-12s %9.1f %8d  %s" $unit $slack $failing $endpoint]
}
close $file
puts [exec cat $report_dir/3_place_slack.txt]
puts [exec cat $report_dir/3_place_area.txt]
puts [exec cat $report_dir/3_place_units.txt]

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
write_verilog $::env(FLOW_DIR)/3_place.v
