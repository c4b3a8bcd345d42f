set timing_corners {slow fast}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
source flow/repair.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)

source flow/bands.tcl

# branch point
# The request buffer keep-outs of the two middle ports meet at the core's centre line, so the branch point
# stands below them, midway between their lower edge and the top of the south band.
set branch_x [expr {($core_left + $core_right) / 2}]
set branch_y [expr {($south_top + $buffer_floor) / 2}]

# regional gates and ungated sinks
set clock_net [[$block findBTerm xbar_clk] getNet]
set gates [dict create]
set free_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^u_clocking\.u_gate_(port\d|pair\d)\.u_icg$} $name -> region]} {
    dict set gates $region $inst
  } elseif {[regexp {^u_port(\d)\.} $name -> port]} {
    dict lappend free_sinks port$port $iterm
  } else {
    dict lappend free_sinks core $iterm
  }
}
if {[dict size $gates] != 12 || [dict size $free_sinks] != 9} {
  error "found [dict size $gates] regional gates and [dict size $free_sinks] ungated groups on xbar_clk"
}

# tap places
# With CLOCK_TAPS = strip, a port gate stands at mid-height in its own half of the logic channel and a
# pair gate in the middle of the south band between its two columns, and each ungated port tap beside its
# port gate. With CLOCK_TAPS = sinks, every tap stands at the median of its own sinks.
proc sink_middle {iterms} {
  set xs [list]
  set ys [list]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# Each ungated register joins the nearer of two trees, its port's or the core's, by the distance to the
# median of their sinks. The placer puts a port's response priority registers beside the response crossbar
# in the south band, and a port tree that reached them from the port's column would have its root halfway.
lassign [sink_middle [dict get $free_sinks core]] core_x core_y
for {set port 0} {$port < 8} {incr port} {
  set iterms [dict get $free_sinks port$port]
  lassign [sink_middle $iterms] port_x port_y
  set kept [list]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $core_x) + abs($y - $core_y) < abs($x - $port_x) + abs($y - $port_y)} {
      dict lappend free_sinks core $iterm
    } else {
      lappend kept $iterm
    }
  }
  puts "clock: [expr {[llength $iterms] - [llength $kept]}] of port $port's ungated registers join the core's tree"
  dict set free_sinks port$port $kept
}
set tap_places [dict create]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_port [expr {2 * $pair}]
  set east_port [expr {2 * $pair + 1}]
  set channel_west [expr {[column $west_port east] + $keepout}]
  set channel_east [expr {[column $east_port west] - $keepout}]
  set boundary [expr {([column $west_port east] + [column $east_port west]) / 2}]
  set middle [expr {([column $west_port south] + [column $west_port north]) / 2}]
  dict set tap_places port$west_port [list [expr {($channel_west + $boundary) / 2}] $middle]
  dict set tap_places port$east_port [list [expr {($boundary + $channel_east) / 2}] $middle]
  dict set tap_places pair$pair [list $boundary [expr {($core_bottom + $south_top) / 2}]]
}
for {set port 0} {$port < 8} {incr port} {
  lassign [dict get $tap_places port$port] x y
  dict set tap_places free_port$port [list $x [expr {$y - 2.0}]]
}
dict set tap_places free_core [list $branch_x [expr {$branch_y - 2.0}]]
if {$::env(CLOCK_TAPS) eq "sinks"} {
  dict for {region gate} $gates {
    set leaves [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    dict set tap_places $region [sink_middle $leaves]
  }
  dict for {group iterms} $free_sinks {
    dict set tap_places free_$group [sink_middle $iterms]
  }
}
# CLOCK_TAP_PULL moves every tap that share of the way toward the branch point, which shortens the tree from
# the branch point at the cost of longer leaf trees.
dict for {tap place} $tap_places {
  lassign $place x y
  dict set tap_places $tap [list [expr {$x + $::env(CLOCK_TAP_PULL) * ($branch_x - $x)}] \
    [expr {$y + $::env(CLOCK_TAP_PULL) * ($branch_y - $y)}]]
}

proc move_to {inst place} {
  lassign $place x y
  set x [expr {$::core_left + round(($x - $::core_left) / 0.054) * 0.054}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / 0.270) * 0.270}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Each clock buffer drives a new net of the given name.
set planned [list]
proc clock_buffer {name master place input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  move_to $inst $place
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::planned $inst
  return $output
}

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# trunk
# The pin drives an input buffer beside it, whose wide wire runs to the branch point.
set pin_box [[lindex [[$block findBTerm xbar_clk] getBPins] 0] getBBox]
set pin_y [expr {max([$pin_box yMin] / double($dbu), $core_bottom)}]
# TRUNK_REPEATERS buffers stand at even steps on the straight line between them.
set trunk_start [list [expr {$core_left + 1.0}] $pin_y]
set trunk [clock_buffer clock_trunk $::env(CLOCK_TRUNK_CELL) $trunk_start $clock_net]
set trunk_nets [list clock_trunk]
set trunk_cells [list clock_trunk_buffer]
for {set step 1} {$step <= $::env(TRUNK_REPEATERS)} {incr step} {
  set share [expr {double($step) / ($::env(TRUNK_REPEATERS) + 1)}]
  set place [list [expr {[lindex $trunk_start 0] + $share * ($branch_x - [lindex $trunk_start 0])}] \
                  [expr {[lindex $trunk_start 1] + $share * ($branch_y - [lindex $trunk_start 1])}]]
  set trunk [clock_buffer clock_trunk_$step $::env(CLOCK_TRUNK_CELL) $place $trunk]
  lappend trunk_nets clock_trunk_$step
  lappend trunk_cells clock_trunk_${step}_buffer
}
set branch [clock_buffer clock_branch $::env(CLOCK_TRUNK_CELL) [list $branch_x $branch_y] $trunk]

# taps
# The gates are sized up once, since each drives the root of a tree of some thousand sinks.
set tap_nets [list]
dict for {region gate} $gates {
  $gate swapMaster [$db findMaster $::env(CLOCK_GATE_CELL)]
  move_to $gate [dict get $tap_places $region]
  [$gate findITerm CLK] connect $branch
  lappend tap_nets [[$gate findITerm GCLK] getNet]
  lappend planned $gate
}
dict for {group iterms} $free_sinks {
  set free_net [clock_buffer clock_free_$group $::env(CLOCK_TAP_CELL) [dict get $tap_places free_$group] $branch]
  foreach iterm $iterms {
    $iterm connect $free_net
  }
  lappend tap_nets $free_net
}
global_connect

# legal places for the trunk and the taps
detailed_placement
foreach inst $planned {
  $inst setPlacementStatus FIRM
}
puts [format "clock: branch point at %.1f %.1f" $branch_x $branch_y]
dict for {tap place} $tap_places {
  puts [format "clock: tap %s at %.1f %.1f" $tap {*}$place]
}

# wide trunk
# M6 and M7 take only the widths of the technology's table, and the rules forbid even multiples of the
# minimum width, so the trunk takes the table's 0.16 um with the spacing that wide wires need.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [concat $trunk_cells clock_branch_buffer]

# leaf trees, then the tree from the branch point to the taps
# The leaf trees below the taps are built first, each alone, and the tree from the branch point then
# balances the taps against their leaf trees' latencies. Clock buffers may be SLVT, which the repairs
# are barred from.
unset_dont_use $::env(CLOCK_BUFFERS)
lappend tap_nets [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $::env(CLOCK_BUFFERS) \
  -max_slew $::env(CLOCK_SINK_SLEW) -max_skew $::env(CLOCK_MAX_SKEW) -no_gate_clones
clock_tree_synthesis -clk_nets clock_branch -buf_list $::env(CLOCK_BUFFERS) \
  -max_slew $::env(CLOCK_BRANCH_SLEW) -max_skew $::env(CLOCK_MAX_SKEW) -no_gate_clones

# ungated port taps
# The input ports' registers (ready flags and tag counts) hang on the ungated port taps, which the tree
# from the branch point leaves earlier than the mean arrival that the ports' budgets count from. With
# FREE_TAP_DELAY set, each of those taps drives its tree through one more buffer of that cell.
if {$::env(FREE_TAP_DELAY) ne ""} {
  for {set port 0} {$port < 8} {incr port} {
    insert_buffer -net clock_free_port$port -buffer_cell $::env(FREE_TAP_DELAY) -buffer_name clock_free_delay$port \
      -net_name clock_free_delayed$port
  }
}
set_dont_use $::env(CLOCK_BUFFERS)
file mkdir $::env(FLOW_DIR)/reports
report_cts -out_file $::env(FLOW_DIR)/reports/4_cts_tree.txt

# timing against the tree
# Port budgets follow the tree's mean arrival, so the constraints are read again once it is built. They
# choose the budgets' reference register by its clock arrival, so the wires are estimated before them, and
# again after them for the loads that they set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $::env(FLOW_DIR)/reports
report_worst_slack -max -digits 1 > $report_dir/4_cts_before_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/4_cts_before_repair.txt
report_tns -digits 1 >> $report_dir/4_cts_before_repair.txt

# later clocks for input registers
# With INPUT_CLOCK_DELAY set, each register that an input port path reaches with less than
# INPUT_CLOCK_SLACK ps of setup at SS once the tree is built takes its clock through one more buffer of that
# cell, shared by such registers on one clock net. The input budgets count from the mean arrival at the port
# registers, and the leaf trees of a region spread over about 50 ps.
if {$::env(INPUT_CLOCK_DELAY) ne ""} {
  set late_inputs [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
    -slack_max $::env(INPUT_CLOCK_SLACK) -group_path_count 100000 -endpoint_path_count 1]
  set clock_loads [dict create]
  foreach path $late_inputs {
    set pin [get_property $path endpoint]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {![info exists input_clock_seen($name)]} {
      set input_clock_seen($name) 1
      foreach inst_pin [get_pins -of_objects $inst] {
        if {[get_property $inst_pin lib_pin_name] eq "CLK"} {
          dict lappend clock_loads [[$clock_pin getNet] getName] $inst_pin
        }
      }
    }
  }
  set delayed 0
  set index 0
  if {$::env(INPUT_CLOCK_DELAY) ni $::env(CLOCK_BUFFERS)} {
    error "cts: INPUT_CLOCK_DELAY $::env(INPUT_CLOCK_DELAY) is none of CLOCK_BUFFERS"
  }
  unset_dont_use $::env(INPUT_CLOCK_DELAY)
  dict for {net pins} $clock_loads {
    insert_buffer -load_pins $pins -buffer_cell $::env(INPUT_CLOCK_DELAY) \
      -buffer_name clock_input_delay$index -net_name clock_input_delayed$index
    incr index
    incr delayed [llength $pins]
  }
  set_dont_use $::env(INPUT_CLOCK_DELAY)
  puts "clock: $delayed input registers on $index clock nets delayed by one $::env(INPUT_CLOCK_DELAY)"
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 >> $report_dir/4_cts_before_repair.txt
}

# repairs at both corners
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -sort_by_slack -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_cts_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_cts_hold_$corner.txt
}
report_worst_slack -max -digits 1 > $report_dir/4_cts_slack.txt
report_tns -digits 1 >> $report_dir/4_cts_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/4_cts_slack.txt
report_clock_latency -digits 1 >> $report_dir/4_cts_slack.txt
report_electrical $report_dir/4_cts_electrical.txt
report_design_area > $report_dir/4_cts_area.txt
puts [exec cat $report_dir/4_cts_slack.txt]

write_db $::env(FLOW_DIR)/4_cts.odb
