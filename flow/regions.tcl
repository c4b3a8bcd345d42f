# Placement fences
# Each port region is held to its strip: its half of the pair's logic channel in the macro band, the upper part
# of the middle band round its request buffers, and the north band under its pins. Each channel pair is held to
# the south band under its two strips. The lower part of the middle band stays free for the allocator, the
# clocking, the configuration, the ring node and the top level's cells, and a lane of FENCE_GAP um between
# neighbouring fences stays free for buffers. Needs bands.tcl.

set fence_gap $::env(FENCE_GAP)
set pair_width [expr {($core_right - $core_left) / 4.0}]

source flow/fences.tcl

set half_gap [expr {$fence_gap / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$core_left + $pair * $pair_width}]
  set pair_right [expr {$pair_left + $pair_width}]
  set west_port [expr {2 * $pair}]
  set east_port [expr {2 * $pair + 1}]
  set channel_west [expr {[column $west_port east] + $keepout}]
  set channel_east [expr {[column $east_port west] - $keepout}]
  set middle [expr {($channel_west + $channel_east) / 2}]
  foreach port [list $west_port $east_port] {
    if {$port == $west_port} {
      set strip [list [expr {$pair_left + $half_gap}] [expr {$middle - $half_gap}]]
      set channel [list $channel_west [expr {$middle - $half_gap}]]
    } else {
      set strip [list [expr {$middle + $half_gap}] [expr {$pair_right - $half_gap}]]
      set channel [list [expr {$middle + $half_gap}] $channel_east]
    }
    fence port$port [list \
      [list [lindex $strip 0] $buffer_floor [lindex $strip 1] $macro_bottom] \
      [list [lindex $channel 0] $macro_bottom [lindex $channel 1] $macro_top] \
      [list [lindex $strip 0] $macro_top [lindex $strip 1] $core_top]] "^u_port$port\[./\]$::env(FENCE_UNITS)"
  }
  if {$::env(FENCE_UNITS) ne ""} {
    continue
  }
  fence pair$pair [list [list [expr {$pair_left + $half_gap}] $core_bottom [expr {$pair_right - $half_gap}] \
    [expr {$south_top - $fence_gap}]]] "^u_chpair$pair\[./\]"
}
