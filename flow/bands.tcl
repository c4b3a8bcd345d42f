set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set keepout $::env(MACRO_KEEPOUT)

# macro outlines
# A port's column is the box round its four reorder banks.
set columns [dict create]
set buffer_floor $core_top
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {$master eq "fakeram7_64x256"} {
    regexp {u_port(\d+)[./]} [$inst getName] -> port
    if {[dict exists $columns $port]} {
      lassign [dict get $columns $port] x_min y_min x_max y_max
      set outline [list [expr {min($x_min, [lindex $outline 0])}] [expr {min($y_min, [lindex $outline 1])}] \
        [expr {max($x_max, [lindex $outline 2])}] [expr {max($y_max, [lindex $outline 3])}]]
    }
    dict set columns $port $outline
  } elseif {$master eq "fakeregfile_64x64"} {
    set buffer_floor [expr {min($buffer_floor, [lindex $outline 1] - $keepout)}]
  }
}
proc column {port side} {
  lassign [dict get $::columns $port] x_min y_min x_max y_max
  return [dict get [dict create west $x_min south $y_min east $x_max north $y_max] $side]
}

# bands
# The south band is sized as the floorplan sizes it. The middle band ends at the request buffers' keep-outs
# and the macro band holds the columns with their keep-outs.
set macro_bottom [expr {[column 0 south] - $keepout}]
set macro_top [expr {[column 0 north] + $keepout}]
set band_total [expr {$::env(NORTH_BAND) + $::env(MIDDLE_BAND) + $::env(SOUTH_BAND)}]
set south_top [expr {$core_bottom + $::env(SOUTH_BAND) * ($core_top - $core_bottom - ($macro_top - $macro_bottom)) / $band_total}]
