# Port control registers under their pins
# Each port's request and response pins stand on the north edge above its strip. The registers that those
# pins reach or drive through the ingress control logic are held during global placement to a small box
# under the pin that they serve: the ready flag, the beat count, the ingress flags and the entry and tag
# assignment counts under port_req_ready, and the tag release count under port_rsp_ready. The input and
# output paths, which have the port budget alone, then stay short, and the long wires fall on
# register-to-register paths, which have the whole period. The ingress data registers and the output queue
# are not held. Each box is PORT_FENCE_WIDTH um wide and as many rows high as its registers need at the
# placement density; the placer keeps other cells out of it, so it is kept small. The fences are dropped
# after global placement with the others, and an incremental global placement without them follows (see
# flow/place.tcl). Needs bands.tcl and fences.tcl.

set row_height 0.27
proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
proc port_fence {name pin pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
    }
  }
  set width $::env(PORT_FENCE_WIDTH)
  set rows [expr {int(ceil($area / $::env(PLACE_DENSITY) / $width / $::row_height))}]
  set height [expr {$rows * $::row_height}]
  set left [expr {min(max([pin_x $pin] - $width / 2.0, $::core_left), $::core_right - $width)}]
  fence $name [list [list $left [expr {$::core_top - $height}] [expr {$left + $width}] $::core_top]] $pattern INCLUSIVE
}
set request_registers {port_req_ready|due_beats|ingress_valid|ingress_header|free_entries|entries_reserved|tags_assigned}
set response_registers {tags_freed|tags_outstanding}
for {set port 0} {$port < 8} {incr port} {
  port_fence port${port}_request port_req_ready\[$port\] "^u_port$port\\.u_ingress\\.($request_registers)(\\\\?\\\[|\\\$)"
  port_fence port${port}_response port_rsp_ready\[$port\] "^u_port$port\\.u_ingress\\.($response_registers)(\\\\?\\\[|\\\$)"
}
