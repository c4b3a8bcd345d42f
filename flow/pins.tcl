set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# port groups
# A bus of the L2 or channel side holds one field for each port or channel, field p at bits W*p+W-1:W*p.
set widths [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict incr widths $base
  } else {
    dict set widths $name 1
  }
}
set north [dict create]
set south [dict create]
set west [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  set field [expr {[dict get $widths $base] / 8}]
  if {[string match port_* $base]} {
    dict lappend north [expr {$bit / $field}] [list [string match *_rsp_* $base] $base $bit $name]
  } elseif {[string match chan_* $base]} {
    dict lappend south [expr {$bit / $field}] [list [string match *_rsp_* $base] $base $bit $name]
  } else {
    lappend west [list $base $bit $name]
  }
}

# edge pins
# Pins of one strip are spread evenly over it, requests before responses, each on its own track and
# at least two tracks from the next.
proc place_strip {pins left right edge_y} {
  set pitch 0.048
  set offset 0.012
  set step [expr {($right - $left) / [llength $pins]}]
  set previous -1
  set index 0
  foreach pin [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $pins]]] {
    set x [expr {$left + ($index + 0.5) * $step}]
    set track [expr {max(round(($x - $offset) / $pitch), $previous + 2)}]
    place_pin -pin_name [lindex $pin 3] -layer M5 -location [list [expr {$offset + $track * $pitch}] $edge_y] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    set previous $track
    incr index
  }
  if {$offset + $previous * $pitch > $right} {
    error "pins overrun their strip at $right"
  }
}
foreach {edge groups edge_y} [list north $north [expr {$die_top - 0.12}] south $south 0.12] {
  if {[dict size $groups] != 8} {
    error "$edge edge has pins of [dict size $groups] strips"
  }
  dict for {strip pins} $groups {
    set left [expr {$margin + $strip * $strip_width + 0.5}]
    set right [expr {$margin + ($strip + 1) * $strip_width - 0.5}]
    place_strip $pins $left $right $edge_y
  }
}

# west edge
# The clock pin is on M6, where its trunk starts, 2 um from the southwest corner. The reset follows it, the ring
# and scan enable pins face the ring node at the west end of the middle band, and the chains spread over the edge.
place_pin -pin_name xbar_clk -layer M6 -location {0.12 2.0} -pin_size {0.24 0.032} -force_to_die_boundary
proc place_west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
}
place_west xbar_rst_n 4.0
set ring_y [expr {$margin + $south_top + 2.0}]
set chain_pins [dict create]
foreach pin [lsort -index 0 [lsort -index 1 -integer $west]] {
  lassign $pin base bit name
  switch -glob $base {
    xbar_clk - xbar_rst_n {}
    ring_* - scan_ring_* - scan_en {
      place_west $name $ring_y
      set ring_y [expr {$ring_y + 1.0}]
    }
    scan_in - scan_out {
      dict set chain_pins $bit $base $name
    }
    default {
      error "port $name has no edge in the floorplan"
    }
  }
}
set chain_count [dict size $chain_pins]
set chain_step [expr {($die_top - 20.0) / $chain_count}]
dict for {chain pins} $chain_pins {
  set y [expr {10.0 + ($chain + 0.5) * $chain_step}]
  place_west [dict get $pins scan_in] $y
  place_west [dict get $pins scan_out] [expr {$y + 0.5}]
}
