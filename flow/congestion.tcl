source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_place.odb
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route of the placed design, kept only for its usage and overflow
set report $::env(FLOW_DIR)/reports/congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report
if {![file exists $report]} {
  set file [open $report w]
  puts $file "no overflow"
  close $file
}
