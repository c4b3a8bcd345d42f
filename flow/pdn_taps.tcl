# M5 taps at strong cells
# A cell draws its current along the 0.018 um M1 and M2 rails to the nearest M2 to M5 via stack of each of its
# rails, and the core's M5 straps put a stack of each rail every 10.8 um. A clock buffer of 60 uW, or a row
# of input buffers under the pins, then lies up to 5.4 um of rail from a stack. This script models each rail
# between its stacks as a resistor of TAP_RAIL_OHMS per um, with each cell's current at its centre, and where
# the modelled drop along a rail exceeds TAP_DROP mV it puts a short M5 strap of that rail's net on a free
# track at the worst point, from the rail to the nearest M6 strap of the net, with the grid's own via stacks
# at every rail of the net that it crosses and at that M6 strap. It repeats on each rail until the drop is
# met or no free track is left within TAP_SEARCH um.
# The caller gives the cells' power in watts in the dict tap_power, by instance name without escapes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set m5_step [lindex [$m5_grid getGridPatternX 0] 2]
set strap_width 120
set strap_gap 480
set supply 0.7
set ohms_per_dbu [expr {$::env(TAP_RAIL_OHMS) / double($dbu)}]
set drop_limit [expr {$::env(TAP_DROP) * 1e-3}]
set search [expr {round($::env(TAP_SEARCH) * $dbu)}]

proc tap_via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getName]
}

# shapes of each rail: rails by net and centre line, stacks on each rail, M5 straps and M6 straps
set tap_m5 [list]
set tap_rails [dict create]
array unset tap_pieces
set tap_m6 [dict create]
array unset tap_stacks
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set tap_m6 $name [list]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[string match -nocase via2*3* [tap_via_name $box]]} {
          lassign [$box getViaXY] x y
          lappend tap_stacks($y) $x
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$layer eq "M2" && $shape eq "FOLLOWPIN"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set tap_rails $y $name
        lappend tap_pieces($y) [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5"} {
        lappend tap_m5 [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M6" && $shape eq "STRIPE"} {
        dict lappend tap_m6 $name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

# M6 straps at the core's sides
# With TAP_ROW_ENDS = 1 each M6 strap that ends less than one strap pitch (10.8 um) short of the core's left
# or right edge is drawn on to the edge, where no M6 shape of the other net comes nearer than the straps'
# own spacing (0.16 um) and no pin on M6 nearer than 0.5 um, so that the row ends beyond a rail's last via
# stack can take a tap.
if {$::env(TAP_ROW_ENDS)} {
  set m6 [$tech findLayer M6]
  set core [$block getCoreArea]
  set reach [expr {round(10.8 * $dbu)}]
  set m6_shapes [list]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend m6_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] 160]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend m6_shapes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] 500]
        }
      }
    }
  }
  set row_end_straps 0
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set straps [list]
    foreach strap [dict get $tap_m6 $name] {
      lassign $strap y0 y1 x0 x1
      set width [expr {$y1 - $y0}]
      foreach {from to side} [list [$core xMin] [expr {$x0 + $width}] left [expr {$x1 - $width}] [$core xMax] right] {
        if {$to - $from - $width >= $reach || $to - $from <= $width} {
          continue
        }
        set free 1
        foreach other $m6_shapes {
          lassign $other owner ox0 oy0 ox1 oy1 clear
          if {$owner ne $name && $ox1 > $from - $clear && $ox0 < $to + $clear && $oy1 > $y0 - $clear && $oy0 < $y1 + $clear} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $swire $m6 $from $y0 $to $y1 STRIPE
          if {$side eq "left"} {
            set x0 $from
          } else {
            set x1 $to
          }
          incr row_end_straps
        }
      }
      lappend straps [list $y0 $y1 $x0 $x1]
    }
    dict set tap_m6 $name $straps
  }
  puts "pdn_taps: $row_end_straps M6 straps drawn on to the core's sides"
}

# via templates, taken from a core strap of 0.12 um: the shapes at a rail crossing and at each width of M6
proc tap_crossing_shapes {net x y patterns} {
  set shapes [list]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $x - 200 || [$box xMin] > $x + 200 || [$box yMax] < $y - 200 || [$box yMin] > $y + 200} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach pattern $patterns {
          if {[string match -nocase $pattern [$via getName]]} {
            lassign [$box getViaXY] vx vy
            lappend shapes [list via $via [expr {$vx - $x}] [expr {$vy - $y}]]
          }
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL" && "fill" in $patterns} {
        lappend shapes [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return $shapes
}

set tap_templates [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $strap_width} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $tap_templates rail]} {
        dict for {y rail_net} $tap_rails {
          if {$rail_net ne $name || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          set on 0
          foreach piece $tap_pieces($y) {
            if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
              set on 1
            }
          }
          if {$on} {
            set shapes [tap_crossing_shapes $net $x $y {via2*3* via3*4* via4*5* fill}]
            if {[llength $shapes] >= 3} {
              dict set tap_templates rail $shapes
              break
            }
          }
        }
      }
      foreach strap [dict get $tap_m6 $name] {
        lassign $strap y0 y1 x0 x1
        set width [expr {$y1 - $y0}]
        set y [expr {($y0 + $y1) / 2}]
        if {[dict exists $tap_templates m6_$width] || $x < $x0 || $x > $x1 || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set shapes [tap_crossing_shapes $net $x $y {via5*6*}]
        if {[llength $shapes] > 0} {
          dict set tap_templates m6_$width $shapes
        }
      }
    }
  }
}
if {![dict exists $tap_templates rail]} {
  error "pdn_taps: no via stack from M2 to M5 found to copy"
}

proc tap_place_shapes {swire shapes x y} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via dx dy
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
    }
  }
}

proc tap_strap_free {x y0 y1} {
  foreach strap $::tap_m5 {
    lassign $strap sx0 sx1 sy0 sy1
    if {$sy1 + $::strap_gap < $y0 || $sy0 - $::strap_gap > $y1} {
      continue
    }
    if {$x + $::strap_width / 2 + $::strap_gap > $sx0 && $x - $::strap_width / 2 - $::strap_gap < $sx1} {
      return 0
    }
  }
  foreach box $::tap_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x + $::strap_width / 2 > $bx0 && $x - $::strap_width / 2 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 0
    }
  }
  return 1
}

# macros and their keep-out, which no tap crosses
set tap_macros [list]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tap_macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

# the current of each cell, at its centre on the rails along its lower and upper edges
array unset tap_loads
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock] || ![dict exists $tap_power $name]} {
    continue
  }
  set amps [expr {[dict get $tap_power $name] / $supply}]
  if {$amps <= 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach y [list [$box yMin] [$box yMax]] {
    if {[dict exists $tap_rails $y]} {
      lappend tap_loads($y) [list $x $amps]
    }
  }
  incr cells
}

# the drop at each load of one piece of rail, with the stacks as ideal sources
# Between two stacks a and b the drop at x from a current i at p is i R (min(x,p) - a) (b - max(x,p)) / (b - a);
# beyond the last stack s on one side it is i R min(|x - s|, |p - s|), and nothing for loads on the far side.
proc tap_worst {stacks loads x0 x1} {
  set worst 0.0
  set where ""
  set bounds [concat [list $x0] $stacks [list $x1]]
  for {set k 0} {$k < [llength $bounds] - 1} {incr k} {
    set a [lindex $bounds $k]
    set b [lindex $bounds $k+1]
    set inner [list]
    set total 0.0
    foreach load $loads {
      lassign $load p i
      if {$p >= $a && $p < $b} {
        lappend inner $load
        set total [expr {$total + $i}]
      }
    }
    if {[llength $inner] == 0} {
      continue
    }
    set open_left [expr {$k == 0}]
    set open_right [expr {$k == [llength $bounds] - 2}]
    if {$open_left && $open_right} {
      # a rail piece without any stack: its whole current with no source
      return [list 1.0 [lindex [lindex $inner 0] 0]]
    }
    set span [expr {double($b - $a)}]
    set bound [expr {$total * $::ohms_per_dbu * (($open_left || $open_right) ? $span : $span / 4.0)}]
    if {$bound <= $worst || $bound <= $::drop_limit} {
      continue
    }
    foreach load $inner {
      set x [lindex $load 0]
      set v 0.0
      foreach other $inner {
        lassign $other p i
        if {$open_left} {
          set v [expr {$v + $i * ($b - max($x, $p))}]
        } elseif {$open_right} {
          set v [expr {$v + $i * (min($x, $p) - $a)}]
        } else {
          set v [expr {$v + $i * (min($x, $p) - $a) * ($b - max($x, $p)) / $span}]
        }
      }
      set v [expr {$v * $::ohms_per_dbu}]
      if {$v > $worst} {
        set worst $v
        set where $x
      }
    }
  }
  return [list $worst $where]
}

# the nearest M6 strap of the net above or below a rail, within its x extent
proc tap_m6_target {name x y} {
  set best ""
  foreach strap [dict get $::tap_m6 $name] {
    lassign $strap sy0 sy1 sx0 sx1
    if {$x - $::strap_width < $sx0 || $x + $::strap_width > $sx1} {
      continue
    }
    set sy [expr {($sy0 + $sy1) / 2}]
    if {$best eq "" || abs($sy - $y) < abs([lindex $best 0] - $y)} {
      set best [list $sy [expr {$sy1 - $sy0}]]
    }
  }
  return $best
}

set added 0
set unmet 0
set worst_after 0.0
foreach y [lsort -integer [array names tap_loads]] {
  set name [dict get $tap_rails $y]
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  foreach piece $tap_pieces($y) {
    lassign $piece x0 x1
    set loads [list]
    foreach load $tap_loads($y) {
      if {[lindex $load 0] >= $x0 && [lindex $load 0] <= $x1} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    for {set round 0} {$round < 8} {incr round} {
      set stacks [list]
      if {[info exists tap_stacks($y)]} {
        foreach x $tap_stacks($y) {
          if {$x >= $x0 && $x <= $x1} {
            lappend stacks $x
          }
        }
      }
      set stacks [lsort -integer -unique $stacks]
      lassign [tap_worst $stacks $loads $x0 $x1] drop at
      if {$drop <= $drop_limit} {
        break
      }
      # a free track near the worst point, nearest first, and the M6 strap that the tap reaches
      set placed 0
      for {set step 0} {$step * $m5_step <= $search && !$placed} {incr step} {
        foreach sign {1 -1} {
          set x [expr {$m5_origin + round(double($at - $m5_origin) / $m5_step) * $m5_step + $sign * $step * $m5_step}]
          if {$x - $strap_width < $x0 || $x + $strap_width > $x1} {
            continue
          }
          set target [tap_m6_target $name $x $y]
          if {$target eq ""} {
            continue
          }
          lassign $target sy width
          set low [expr {min($y, $sy) - 200}]
          set high [expr {max($y, $sy) + 200}]
          if {![tap_strap_free $x $low $high]} {
            continue
          }
          odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] $low [expr {$x + $strap_width / 2}] $high STRIPE
          lappend tap_m5 [list [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] $low $high]
          # a stack at every rail of the net that the tap crosses
          dict for {ry rail_net} $tap_rails {
            if {$ry < $low || $ry > $high || $rail_net ne $name} {
              continue
            }
            foreach other $tap_pieces($ry) {
              if {$x >= [lindex $other 0] && $x <= [lindex $other 1]} {
                tap_place_shapes $swire [dict get $tap_templates rail] $x $ry
                lappend tap_stacks($ry) $x
              }
            }
          }
          if {[dict exists $tap_templates m6_$width]} {
            tap_place_shapes $swire [dict get $tap_templates m6_$width] $x $sy
          }
          incr added
          set placed 1
          break
        }
      }
      if {!$placed} {
        break
      }
    }
    if {$drop > $drop_limit} {
      incr unmet
    }
    set worst_after [expr {max($worst_after, $drop)}]
  }
}
puts [format "pdn_taps: %d M5 taps for %d cells; %d rail pieces stay over %.1f mV, the worst at %.2f mV" \
  $added $cells $unmet [expr {$drop_limit * 1e3}] [expr {$worst_after * 1e3}]]
