# M5 straps at row ends
# Rows that end beside a memory can run 10 um from the nearest M5 strap of a rail, and their cells then draw
# their current along the 0.018 um rails. Where a row end lies further than END_REACH from an M2 to M5 via
# stack of its rail, a short M5 strap of that rail goes just inside the row end, over the rows of that
# channel, with the grid's own via stacks copied to every rail of its net and to every M6 strap of its net
# that it crosses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set end_reach [expr {round($::env(END_REACH) * $dbu)}]
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set m5_step [lindex [$m5_grid getGridPatternX 0] 2]
set strap_width 120
set strap_gap 480

proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getName]
}

# shapes of each rail
set m5_straps [list]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set rails $name [list]
  dict set m6 $name [list]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[string match -nocase via2*3* [via_name $box]]} {
          lassign [$box getViaXY] x y
          lappend stack_x($name,$y) $x
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$layer eq "M2" && $shape eq "FOLLOWPIN"} {
        dict lappend rails $name [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5"} {
        lappend m5_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M6" && $shape eq "STRIPE"} {
        dict lappend m6 $name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

# via templates, taken from a core strap of 0.12 um
# Each template lists the via and fill shapes at a crossing, relative to the strap's centre line and the
# crossed shape's centre line.
proc crossing_shapes {net x y patterns} {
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

set templates [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $strap_width} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach rail [dict get $rails $name] {
        lassign $rail y x0 x1
        if {[dict exists $templates rail] || $x < $x0 || $x > $x1 || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set shapes [crossing_shapes $net $x $y {via2*3* via3*4* via4*5* fill}]
        if {[llength $shapes] >= 3} {
          dict set templates rail $shapes
        }
      }
      foreach strap [dict get $m6 $name] {
        lassign $strap y0 y1 x0 x1
        set width [expr {$y1 - $y0}]
        set y [expr {($y0 + $y1) / 2}]
        if {[dict exists $templates m6_$width] || $x < $x0 || $x > $x1 || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set shapes [crossing_shapes $net $x $y {via5*6*}]
        if {[llength $shapes] > 0} {
          dict set templates m6_$width $shapes
        }
      }
    }
  }
}
if {![dict exists $templates rail]} {
  error "pdn_ends: no via stack from M2 to M5 found to copy"
}

proc place_shapes {swire shapes x y} {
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

proc strap_free {x y0 y1} {
  foreach strap $::m5_straps {
    lassign $strap sx0 sx1 sy0 sy1
    if {$sy1 < $y0 || $sy0 > $y1} {
      continue
    }
    if {$x + $::strap_width / 2 + $::strap_gap > $sx0 && $x - $::strap_width / 2 - $::strap_gap < $sx1} {
      return 0
    }
  }
  return 1
}

# channels: rails of one net with the same ends, in runs of neighbouring rows
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set groups [dict create]
  foreach rail [dict get $rails $name] {
    lassign $rail y x0 x1
    dict lappend groups [list $x0 $x1] $y
  }
  dict for {ends ys} $groups {
    lassign $ends x0 x1
    set ys [lsort -integer $ys]
    foreach side {west east} {
      # the rails whose end lies too far from a stack
      set far [list]
      foreach y $ys {
        set end [expr {$side eq "west" ? $x0 : $x1}]
        set nearest 1000000000
        if {[info exists stack_x($name,$y)]} {
          foreach x $stack_x($name,$y) {
            if {$x >= $x0 && $x <= $x1} {
              set nearest [expr {min($nearest, abs($x - $end))}]
            }
          }
        }
        if {$nearest > $end_reach} {
          lappend far $y
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set y0 [expr {[lindex $far 0] - 100}]
      set y1 [expr {[lindex $far end] + 100}]
      # the first free track inside the row end
      set x ""
      for {set step 0} {$step < 40} {incr step} {
        set inside [expr {$side eq "west" ? $x0 + $strap_width + $step * $m5_step : $x1 - $strap_width - $step * $m5_step}]
        set track [expr {$m5_origin + round(double($inside - $m5_origin) / $m5_step) * $m5_step}]
        if {[strap_free $track $y0 $y1]} {
          set x $track
          break
        }
      }
      if {$x eq ""} {
        puts "pdn_ends: no free M5 track at the $side end of the $name rails from [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um"
        continue
      }
      # reach the M6 straps of the net that cross the channel or lie just beyond it
      set crossings [list]
      foreach strap [dict get $m6 $name] {
        lassign $strap sy0 sy1 sx0 sx1
        if {$x < $sx0 || $x > $sx1} {
          continue
        }
        set sy [expr {($sy0 + $sy1) / 2}]
        if {$sy >= $y0 - 3000 && $sy <= $y1 + 3000} {
          lappend crossings [list $sy [expr {$sy1 - $sy0}]]
        }
      }
      if {[llength $crossings] == 0} {
        continue
      }
      set low [expr {min($y0, [tcl::mathfunc::min {*}[lmap c $crossings {lindex $c 0}]] - 200)}]
      set high [expr {max($y1, [tcl::mathfunc::max {*}[lmap c $crossings {lindex $c 0}]] + 200)}]
      if {![strap_free $x $low $high]} {
        continue
      }
      odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] $low [expr {$x + $strap_width / 2}] $high STRIPE
      lappend m5_straps [list [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] $low $high]
      foreach rail [dict get $rails $name] {
        lassign $rail y rx0 rx1
        if {$y >= $low && $y <= $high && $x >= $rx0 && $x <= $rx1} {
          place_shapes $swire [dict get $templates rail] $x $y
        }
      }
      foreach crossing $crossings {
        lassign $crossing sy width
        if {[dict exists $templates m6_$width]} {
          place_shapes $swire [dict get $templates m6_$width] $x $sy
        }
      }
      incr added
    }
  }
}
puts "pdn_ends: $added M5 straps at row ends"
