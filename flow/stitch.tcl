set block [ord::get_db_block]

# clock of a flop
# The clock pin is traced back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# chain wiring
# The first flop takes the chain's input port, each next flop the QN of the one before, and the output port
# the QN of the last. The port's tie from synthesis is cut off, and a buffer between them is kept.
proc stitch_chain {block flops in_name out_name} {
  set in_net [[$block findBTerm $in_name] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_name]
    [$block findBTerm $in_name] connect $in_net
  }
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }

  set out_bterm [$block findBTerm $out_name]
  set out_net [$out_bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $previous
    remove_tie $tie_net
  } else {
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
      remove_tie $out_net
    }
    $out_bterm connect $previous
  }
}

proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set xbar_flops [list]
set ring_flops [list]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  switch [clock_port [$inst findITerm CLK]] {
    xbar_clk {lappend xbar_flops [list $inst $x $y]}
    ring_clk {lappend ring_flops [list $inst $x $y]}
    default {error "scan flop [$inst getName] has no clock from a clock port"}
  }
}

# xbar_clk chains
# The flops are cut into horizontal slabs of equal count, one chain each, numbered from the south as their
# ports are on the west edge. A chain runs east along the lower half of its slab and back west along the
# upper half, so that it starts and ends near its pins.
set chains $::env(XBAR_CHAINS)
set sorted [lsort -integer -index 2 $xbar_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set slab [lrange $sorted $first $last]
  set middle [expr {[llength $slab] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $slab 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $slab $middle end]]]
  set flops [lmap entry $order {lindex $entry 0}]
  stitch_chain $block $flops scan_in\[$chain\] scan_out\[$chain\]
  puts "scan: chain $chain of [llength $flops] flops"
}

# ring_clk chain
# The ring node is small, so its chain is ordered by nearest neighbour from the chain's input pin.
set pin_box [[lindex [[$block findBTerm scan_ring_in] getBPins] 0] getBBox]
set here [list [$pin_box xMin] [$pin_box yMin]]
set left $ring_flops
set flops [list]
while {[llength $left] > 0} {
  set best 0
  set best_distance inf
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $left $best]
  lappend flops [lindex $entry 0]
  set here [lrange $entry 1 2]
  set left [lreplace $left $best $best]
}
stitch_chain $block $flops scan_ring_in scan_ring_out
puts "scan: ring chain of [llength $flops] flops"
