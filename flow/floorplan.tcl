source flow/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design wolin_mxb
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# macros by role
# Each reorder bank and request buffer half is found by its master and placed by the port and bank in its name.
set banks [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {u_port(\d+)[./]u_rob_bank(\d+)[./]} $name -> port bank]} {
      error "reorder macro $name has no port and bank in its name"
    }
    dict set banks $port $bank $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp {u_port(\d+)[./]u_reqbuf_(lo|hi)[./]} $name -> port half]} {
      error "request buffer macro $name has no port and half in its name"
    }
    dict set buffers $port $half $inst
  }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 8} {
  error "expected macros of 8 ports, found [dict size $banks] reorder and [dict size $buffers] buffer ports"
}

set bank_width [expr {[[[dict get $banks 0 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0 0] getMaster] getHeight] / double($dbu)}]
set buffer_width [expr {[[[dict get $buffers 0 lo] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[dict get $buffers 0 lo] getMaster] getHeight] / double($dbu)}]

# outline
# The core holds the macros and the placed cells at the set utilization and aspect ratio. A pair
# of strips holds two reorder columns with their keep-outs facing a shared logic channel, so the width left over
# by the columns goes to the channels. The height left over by the macro band goes to the north, middle and
# south bands in the proportions of their settings.
set keepout $::env(MACRO_KEEPOUT)
set macro_area [expr {32 * $bank_width * $bank_height + 16 * $buffer_width * $buffer_height}]
set core_area [expr {($macro_area + $::env(PLACED_CELL_AREA)) / ($::env(UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
set core_width [expr {$core_height * $::env(ASPECT_RATIO)}]
set pair_width [expr {$core_width / 4.0}]
set strip_width [expr {$pair_width / 2.0}]
set channel [expr {$pair_width - 2 * $keepout - 2 * $bank_width}]
set bank_gap $::env(BANK_GAP)
set macro_band [expr {4 * $bank_height + 3 * $bank_gap + 2 * $keepout}]
set band_scale [expr {($core_height - $macro_band) / ($::env(NORTH_BAND) + $::env(MIDDLE_BAND) + $::env(SOUTH_BAND))}]
set south_top [expr {$::env(SOUTH_BAND) * $band_scale}]
set middle_top [expr {$south_top + $::env(MIDDLE_BAND) * $band_scale}]
if {$middle_top - $south_top < $buffer_height + 2 * $keepout} {
  error "middle band of [expr {$middle_top - $south_top}] um cannot hold the request buffers"
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
puts [format "core %.3f x %.3f um, strip %.2f um, logic channel %.2f um" $core_width $core_height $strip_width $channel]
puts [format "bands south %.2f, middle %.2f, macro %.2f, north %.2f um" $south_top [expr {$middle_top - $south_top}] \
  $macro_band [expr {$core_height - $middle_top - $macro_band}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# reorder columns
# Port 2k stands at the west of its strip, mirrored, and port 2k+1 at the east; both face the logic channel.
# The banks of a column stand BANK_GAP apart, a whole number of M4 tracks.
# Macro rows start on the M4 track step, so that the pins of mirrored and plain copies land on tracks.
set column_bottom [expr {ceil(($margin + $middle_top + $keepout) / 0.048) * 0.048}]
dict for {port bank_insts} $banks {
  set pair_left [expr {$margin + ($port / 2) * $pair_width}]
  if {$port % 2 == 0} {
    set x [expr {$pair_left + $keepout}]
    set orientation MY
  } else {
    set x [expr {$pair_left + $pair_width - $keepout - $bank_width}]
    set orientation R0
  }
  dict for {bank inst} $bank_insts {
    set y [expr {$column_bottom + $bank * ($bank_height + $bank_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
}

# request buffers
# Both halves sit at the top of the middle band under their port's column, one at each end of it, pins turned as
# the column's. The inner half faces the logic channel and the outer half faces the VOQ logic between the two.
set buffer_bottom [expr {floor(($margin + $middle_top - $keepout - $buffer_height) / 0.048) * 0.048}]
dict for {port halves} $buffers {
  set column_left [[[dict get $banks $port 0] getBBox] xMin]
  set column_left [expr {$column_left / double($dbu)}]
  set column_right [expr {$column_left + $bank_width}]
  if {$port % 2 == 0} {
    set inner_x [expr {$column_right - $buffer_width}]
    set outer_x $column_left
    set orientation MY
  } else {
    set inner_x $column_left
    set outer_x [expr {$column_right - $buffer_width}]
    set orientation R0
  }
  place_macro -macro_name [[dict get $halves lo] getName] -location [list $inner_x $buffer_bottom] \
    -orientation $orientation -exact
  place_macro -macro_name [[dict get $halves hi] getName] -location [list $outer_x $buffer_bottom] \
    -orientation $orientation -exact
}

# keep-outs
# Each reorder column and each request buffer gets a hard blockage of the keep-out width all round.
proc keep_out {block dbu x_min y_min x_max y_max margin} {
  set grow [expr {round($margin * $dbu)}]
  odb::dbBlockage_create $block [expr {$x_min - $grow}] [expr {$y_min - $grow}] \
    [expr {$x_max + $grow}] [expr {$y_max + $grow}]
}
dict for {port bank_insts} $banks {
  set lower [[dict get $bank_insts 0] getBBox]
  set upper [[dict get $bank_insts 3] getBBox]
  keep_out $block $dbu [$lower xMin] [$lower yMin] [$upper xMax] [$upper yMax] $keepout
}
dict for {port halves} $buffers {
  foreach half {lo hi} {
    set box [[dict get $halves $half] getBBox]
    keep_out $block $dbu [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

source flow/pins.tcl
source flow/pdn.tcl

write_db $::env(FLOW_DIR)/1_floorplan.odb
