# Steps of the place and route tool that go beyond OpenROAD's commands, under the project's own names.
# The layout scripts in flow/ call these procedures, so that another tool needs only this file changed.

# Every port keeps its own buffer or tie cell through later repairs.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# A trial of the design and its wiring, kept or taken back as a whole.
proc trial_begin {} {
  begin_trial
}
proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Extraction with the given rules, kept despite the shorts and opens that routing left (the router and the
# wiring check count those); with for_timing the timer takes the result at once.
proc extract_wires {rules {for_timing 0}} {
  set options [list -ext_model_file $rules -allow_connection_faults]
  if {$for_timing} {
    lappend options -for_timing
  }
  extract_parasitics {*}$options
}

# Rounds of timing, hold and slew repair on extracted wires, each routed in detail and extracted again;
# a round that brings router violations or loses a met check is taken back by the tool.
proc repair_extracted {rounds setup_margin hold_margin rules route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] -route_args $route_args
}

# Opens, dead ends and rings of the wiring by metal alone; returns their count.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Mends the markers that detailed routing left, where it can, and returns the count that remains.
proc mend_routes {} {
  return [finish_route]
}
