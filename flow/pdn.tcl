# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7's straps are as wide as its width table allows. M8 and M9 carry no signals and form the mesh that the
# bumps feed, at the deck's largest width of 2 um with the 1 um spacing that such wires need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7 -snap_to_grid

# M6 by band
# M6 runs east-west over the reorder columns, where it is the only free horizontal signal layer, so there
# each rail's straps stand 21.6 um apart. Above and below the columns each rail's straps stand 10.8 um
# apart, at 0.16 um, so that no row lies more than 5.4 um from a strap of either rail for about 1.5 times
# the tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set columns_bottom $core_top
set columns_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set columns_bottom [expr {min($columns_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set columns_top [expr {max($columns_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# strap sets of the three bands, one strap of each rail a set, the bands' sets apart by half a pitch
set column_pitch 21.6
set band_pitch 10.8
set first_column_strap [expr {ceil(($columns_bottom - $core_bottom - 5.4) / $column_pitch)}]
set last_column_strap [expr {floor(($columns_top - $core_bottom - 5.4 - $column_pitch / 2.0) / $column_pitch)}]
set column_offset [expr {5.4 + $first_column_strap * $column_pitch}]
set column_sets [expr {int($last_column_strap - $first_column_strap) + 1}]
set south_sets [expr {int(floor(($column_offset - 5.4 - 8.1) / $band_pitch)) + 1}]
set north_offset [expr {$column_offset + ($column_sets - 1) * $column_pitch + $column_pitch / 2.0 + $band_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $band_pitch -offset 2.7 -number_of_straps $south_sets -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $column_pitch -offset $column_offset -number_of_straps $column_sets -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $band_pitch -offset $north_offset -snap_to_grid
# With SUPPLY_PATCHES = 1 one more VDD strap runs along each of the core's lower and upper edges, since the
# bands' outer VDD straps stand 8 um inside them.
if {$::env(SUPPLY_PATCHES)} {
  add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $band_pitch -offset 0.3 -number_of_straps 1 -nets VDD -snap_to_grid
  add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $band_pitch -offset [expr {$core_top - $core_bottom - 0.46}] \
    -number_of_straps 1 -nets VDD -snap_to_grid
}
# With SUPPLY_TAPS = 1 a VSS strap runs along the core's lower edge too, over the lowest rail, where the rows
# of input buffers under the channel pins lie 2.7 um from the band's first VSS strap and 50 um from a VSS bump.
if {$::env(SUPPLY_TAPS)} {
  add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $band_pitch -offset 0.0 -number_of_straps 1 -nets VSS -snap_to_grid
}
puts [format "pdn: M6 columns %.2f to %.2f um, %d sets from %.2f, %d band sets below, band sets above from %.2f" \
  $columns_bottom $columns_top $column_sets $column_offset $south_sets $north_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.48 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.48 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of a default array stand 34 nm apart, against the 45 nm that the rules want
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts likewise need a wider pitch than the default array gives
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The macros have their supply rails on M4 across their full width, so M5 straps over each macro pick them up
# and reach the core grid's M6. A request buffer memory is 8.4 um wide, so with SUPPLY_PATCHES = 1 its straps
# stand twice as close.
set memory_cells {fakeram7_64x256 fakeregfile_64x64}
if {$::env(SUPPLY_PATCHES)} {
  set memory_cells {fakeram7_64x256}
}
define_pdn_grid -name memories -macro -cells $memory_cells -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
if {$::env(SUPPLY_PATCHES)} {
  define_pdn_grid -name request_buffers -macro -cells {fakeregfile_64x64} -halo 0
  add_pdn_stripe -grid request_buffers -layer M5 -width 0.12 -pitch 2.7 -offset 0.675 -snap_to_grid
  add_pdn_connect -grid request_buffers -layers {M4 M5}
  add_pdn_connect -grid request_buffers -layers {M5 M6}
}

pdngen
if {$::env(SUPPLY_PATCHES)} {
  source flow/pdn_ends.tcl
}

# M8 and M9 have no resistance in the platform's values, which drop analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
