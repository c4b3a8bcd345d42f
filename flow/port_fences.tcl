# Port ingress registers under their pins
# The plan puts each port's ingress registers in the north band under its pins. Left to itself, the placer
# drew most of them down toward the request buffers: that of port 5 stood 212 um below its pin, and the
# input paths that reach it, 297 ps of wire and repeaters from port_req_valid, missed setup by 34.5 ps at SS
# (r12, the sign-off's slack). With PORT_REGISTER_BAND above 0, the ingress stage that captures the request
# pins, with its ready and beat count, is held to that band of its port's strip during the global
# placement. The fences hold only their own cells, and are dropped after global placement with the others.
# Needs bands.tcl and fences.tcl.

set strip_width [expr {($core_right - $core_left) / 8.0}]
set north_floor [expr {max($macro_top, $core_top - $::env(PORT_REGISTER_BAND))}]
set port_registers {u_ingress\.(port_req_ready|due_beats|ingress_valid|ingress_header|ingress_data)}
for {set port 0} {$port < 8} {incr port} {
  set left [expr {$core_left + $port * $strip_width}]
  fence port${port}_pins [list [list $left $north_floor [expr {$left + $strip_width}] $core_top]] \
    "^u_port$port\\.($port_registers)" INCLUSIVE
}
