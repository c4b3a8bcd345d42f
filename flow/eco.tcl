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

# Timing is the plain reading of the extracted wires; the router's own estimate of coupling reads setup far
# worse than the sign-off and is not used.

extract_wires $rules 1
report_worst_slack -max -digits 1 > $report_dir/5_eco_before.txt
report_tns -digits 1 >> $report_dir/5_eco_before.txt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_before.txt
report_electrical $report_dir/5_eco_electrical_before.txt
puts [exec cat $report_dir/5_eco_before.txt]

# surplus hold buffers
# Hold repair on the global routes pads input paths for wires that detailed routing then shortens. A hold
# buffer on a path under the setup margin at SS is taken out where the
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

# mean clock arrival at the port registers at SS, with the registers' own arrivals, as the port register
# skew is judged
set port_arrivals [dict create]
foreach path [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]] {
  foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin is_port]} continue
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential] || [dict exists $port_arrivals $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} continue
    dict set port_arrivals $name [get_property $clock_pin arrival_max_rise]
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
puts [format "eco: mean clock arrival at %d port registers %.1f ps at SS" [dict size $port_arrivals] $port_mean]

# later clocks for input registers
# An input path misses where its register's leaf is early against the budgets' reference, the mean arrival at
# the port registers. With ECO_INPUT_CLOCK_DELAY set, each register that an input port reaches with less than
# ECO_INPUT_CLOCK_SLACK ps of setup at SS takes its clock through a chain of such buffers on its leaf net,
# one for each ECO_INPUT_CLOCK_STEP ps that it lacks, at most ECO_INPUT_CLOCK_STAGES and no more than leave
# its own paths ECO_INPUT_CLOCK_ROOM ps of setup at SS and bring it ECO_PORT_SKEW_AIM less ECO_PORT_SKEW_GUARD
# ps after the mean, where its inputs keep as much of hold at FF.
# Registers of one leaf net with chains of one length share the chain.
set delayed 0
if {$::env(ECO_INPUT_CLOCK_DELAY) ne ""} {
  if {$::env(ECO_INPUT_CLOCK_DELAY) ni $::env(CLOCK_BUFFERS)} {
    error "eco: ECO_INPUT_CLOCK_DELAY $::env(ECO_INPUT_CLOCK_DELAY) is none of CLOCK_BUFFERS"
  }
  set room $::env(ECO_INPUT_CLOCK_ROOM)
  set step $::env(ECO_INPUT_CLOCK_STEP)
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
    set lack [expr {$::env(ECO_INPUT_CLOCK_SLACK) - [get_property $path slack]}]
    set stages [expr {min($::env(ECO_INPUT_CLOCK_STAGES), int(ceil($lack / $step)))}]
    set onward [lindex [find_timing_paths -from $inst -path_delay max -corner slow] 0]
    if {$onward ne ""} {
      set stages [expr {min($stages, int(floor(([get_property $onward slack] - $room) / $step)))}]
    }
    if {$::env(ECO_PORT_SKEW_AIM) ne "" && [dict exists $port_arrivals $name]} {
      set stages [expr {min($stages, int(floor(($port_mean + $::env(ECO_PORT_SKEW_AIM) - $::env(ECO_PORT_SKEW_GUARD) \
        - [dict get $port_arrivals $name]) / $step)))}]
    }
    if {$stages < 1} continue
    set inward [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$inward ne "" && [get_property $inward slack] < $room + $::env(ECO_HOLD_MARGIN)} continue
    foreach inst_pin [get_pins -of_objects $inst] {
      if {[get_property $inst_pin lib_pin_name] eq "CLK"} {
        dict lappend clock_loads [list [[$clock_pin getNet] getName] $stages] $inst_pin
      }
    }
  }
  unset_dont_use $::env(ECO_INPUT_CLOCK_DELAY)
  set index 0
  set chains 0
  dict for {key pins} $clock_loads {
    lassign $key net stages
    lappend touched $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins $pins -buffer_cell $::env(ECO_INPUT_CLOCK_DELAY) \
        -buffer_name eco_clock_delay$index -net_name eco_clock_delayed$index
      lappend touched eco_clock_delayed$index
      incr index
    }
    incr chains
    incr delayed [llength $pins]
  }
  set_dont_use $::env(ECO_INPUT_CLOCK_DELAY)
  detailed_placement
  puts "eco: $delayed input registers clocked later through $index $::env(ECO_INPUT_CLOCK_DELAY) in $chains chains"
}

# late ungated port taps and port registers
# The flow delays each ungated port tap by one buffer (FREE_TAP_DELAY), placed beside the tap's own buffer.
# Where the latest port register on such a tap arrives more than ECO_PORT_SKEW_AIM ps after the mean arrival
# at the port registers at SS, the tap's own buffer is taken out, so that the delay buffer drives the tap's
# tree from the branch tree and the tree's wires stay as they are. A port register that still arrives more
# than ECO_PORT_SKEW_AIM ps after the mean then moves beside the nearest leaf of its tree, within
# ECO_PORT_SKEW_REACH um, whose registers arrive within ECO_PORT_SKEW_AIM ps of the mean less
# ECO_PORT_SKEW_GUARD, and takes its clock from that leaf. Empty for none.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks [string map {\\ {}} [$inst getName]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [tree_sinks [$output getNet]]]
        }
      }
    }
  }
  return $sinks
}
proc tree_root {net} {
  # the net at which a leaf's buffer chain starts: the first net driven by a regional gate or a tap buffer
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *u_icg $name] || [string match clock_free_*_buffer $name]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}
set moved_late 0
set freed_taps 0
if {$::env(ECO_PORT_SKEW_AIM) ne ""} {
  set aim $::env(ECO_PORT_SKEW_AIM)
  set gain [dict create]
  for {set port 0} {$port < 8} {incr port} {
    set tap [$block findInst clock_free_port${port}_buffer]
    if {$tap eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[[$tap findITerm Y] getNet] getITerms] [$tap findITerm Y]]
    if {[llength $loads] != 1} continue
    set delay [[lindex $loads 0] getInst]
    if {[[$delay getMaster] getName] ne $::env(FREE_TAP_DELAY)} continue
    set sinks [tree_sinks [[$delay findITerm Y] getNet]]
    set latest ""
    foreach name $sinks {
      if {[dict exists $port_arrivals $name] && ($latest eq "" || [dict get $port_arrivals $name] > $latest)} {
        set latest [dict get $port_arrivals $name]
      }
    }
    if {$latest eq "" || $latest - $port_mean <= $aim} continue
    set tap_name [$tap getName]
    set tap_delay [expr {[get_property [get_pins $tap_name/Y] arrival_max_rise] \
      - [get_property [get_pins $tap_name/A] arrival_max_rise]}]
    foreach name $sinks {
      dict set gain $name $tap_delay
    }
    lappend touched [[[$tap findITerm A] getNet] getName] [[[$tap findITerm Y] getNet] getName]
    remove_buffers $tap_name
    puts [format "eco: port %d's ungated tap, latest port register %.1f ps after the mean, loses its own buffer (%.1f ps)" \
      $port [expr {$latest - $port_mean}] $tap_delay]
    incr freed_taps
  }
  set late_registers {}
  dict for {name arrival} $port_arrivals {
    if {[dict exists $gain $name]} {
      set arrival [expr {$arrival - [dict get $gain $name]}]
    }
    if {$arrival - $port_mean > $aim} {
      lappend late_registers $name
    }
  }
  # leaves of xbar_clk by root, with their registers' latest arrival and their centroid
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set sinks 0
    set latest ""
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set inst [$iterm getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    if {$sinks == 0} continue
    dict lappend leaves [[tree_root $net] getName] [list [$net getName] $latest [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
  }
  foreach name $late_registers {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set root [[tree_root [$clock_pin getNet]] getName]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net latest leaf_x leaf_y
      if {$latest - $port_mean > $aim - $::env(ECO_PORT_SKEW_GUARD)} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $::env(ECO_PORT_SKEW_REACH) * [$block getDbUnitsPerMicron]} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco: no earlier leaf within reach of the late port register $name"
      continue
    }
    lassign $best leaf_net latest leaf_x leaf_y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    lappend touched $leaf_net
    $clock_pin disconnect
    $clock_pin connect [$block findNet $leaf_net]
    $inst setLocation [expr {round($leaf_x)}] [expr {round($leaf_y)}]
    set um [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
    puts [format "eco: %s, %.1f ps after the mean, moved %.1f um to the leaf %s" $name \
      [expr {[dict get $port_arrivals $name] - $port_mean}] $um $leaf_net]
    incr moved_late
  }
  if {$moved_late > 0} {
    detailed_placement
  }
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
if {[llength $removed] > 0 || $delayed > 0 || $moved_late > 0 || $freed_taps > 0} {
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

# clock input buffer on a VDD via stack
# The clock pin's input buffer stands beside the pin at the core's lower left corner, where the rows run
# past the last VDD via stack, and it draws more current than any cell near it. With ECO_TRUNK_ON_SUPPLY = 1
# it moves so that its middle stands over the nearest VDD strap of M5 that crosses its row, whose vias reach
# the rows' rails, or as near it as a free place allows; the other cells stay where they are, and the two
# nets that it joins are routed again.
if {$::env(ECO_TRUNK_ON_SUPPLY)} {
  set dbu [$block getDbUnitsPerMicron]
  set trunk [$block findInst clock_trunk_buffer]
  set box [$trunk getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set strap ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMin] > [$box yMax] || [$wire yMax] < [$box yMin]} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$strap eq "" || abs($x - $middle) < abs($strap - $middle)} {
        set strap $x
      }
    }
  }
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {[$core xMin] + round(($strap - $width / 2 - [$core xMin]) / double($site)) * $site}]
  set before [list [$box xMin] [$box yMin]]
  global_route -start_incremental
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst ne $trunk} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  $trunk setPlacementStatus PLACED
  $trunk setLocation $x [$box yMin]
  detailed_placement
  foreach inst [$block getInsts] {
    if {$inst ne $trunk} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  $trunk setPlacementStatus FIRM
  foreach iterm [$trunk getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set layers [split $::env(SIGNAL_LAYERS) -]
  detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ECO_TIME_LIMIT) -verbose 1
  set box [$trunk getBBox]
  set file [open $report_dir/5_eco_trunk.txt w]
  puts $file [format "clock input buffer from %.3f %.3f to %.3f %.3f um, VDD strap of M5 at %.3f um" \
    {*}[lmap v [concat $before [$box xMin] [$box yMin] $strap] {expr {$v / double($dbu)}}]]
  close $file
  puts [exec cat $report_dir/5_eco_trunk.txt]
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
