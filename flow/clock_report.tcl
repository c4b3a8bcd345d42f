set timing_corners $::env(CORNER)
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb
source flow/rc.tcl
# The constraints choose the port budgets' reference register by its clock arrival, so the wires come
# before them, as in the sign-off, and the SPEF is read again after them for the loads that they set.
proc wires {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
wires
set block [ord::get_db_block]
set report [open $::env(FLOW_DIR)/reports/$::env(STAGE)_clock_$::env(CORNER).txt w]

# slack at this corner alone
set slacks [lmap figure [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
  [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {expr {$figure * 1e12}}]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$slacks]

# sinks by region
# The walk goes down from the clock pin through the trunk, the gates and the leaf buffers. A sink takes the
# name of the last regional gate or ungated tap above it.
set sinks [dict create]
set pending [list [list [[$block findBTerm xbar_clk] getNet] trunk]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net region
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      dict lappend sinks $region $iterm
      continue
    }
    set below $region
    if {[regexp {^u_clocking\.u_gate_(\w+)\.u_icg$} $name -> gate]} {
      set below $gate
    } elseif {[regexp {^clock_free_(\w+)_buffer$} $name -> tap]} {
      set below "free $tap"
    } elseif {[regexp {^clock_free_delay(\d)} $name -> port]} {
      # the delay buffer of an ungated port tap, which serves as the tap where the ECO took the tap's buffer out
      set below "free port$port"
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pending [list [$other getNet] $below]
      }
    }
  }
}

# arrivals
# Insertion is the latest arrival with the late derate. Skew is the spread of arrivals without derates.
proc arrivals {} {
  set result [dict create]
  dict for {region iterms} $::sinks {
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend result $region [get_property $pin arrival_max_rise]
    }
  }
  return $result
}
set derated [arrivals]
unset_timing_derate
set plain [arrivals]

proc enable_slack {region} {
  set pin [get_pins u_clocking.u_gate_$region.u_icg/ENA]
  return [format "%6.1f %6.1f" [get_property $pin slack_max] [get_property $pin slack_min]]
}

puts $report "xbar_clk at the $::env(CORNER) corner, [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}] parasitics"
puts $report [format "%-12s %6s %9s %9s %7s %10s %13s" region sinks earliest latest skew "derated" "enable s/h"]
set everything [list]
foreach region [lsort -dictionary [dict keys $plain]] {
  set times [lsort -real [dict get $plain $region]]
  lappend everything {*}$times
  set latest_derated [tcl::mathfunc::max {*}[dict get $derated $region]]
  set enable [expr {[string match free* $region] ? "" : [enable_slack $region]}]
  puts $report [format "%-12s %6d %9.1f %9.1f %7.1f %10.1f %s" $region [llength $times] [lindex $times 0] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $latest_derated $enable]
}
set everything [lsort -real $everything]
set latest_derated [tcl::mathfunc::max {*}[concat {*}[dict values $derated]]]
puts $report [format "%-12s %6d %9.1f %9.1f %7.1f %10.1f" all [llength $everything] [lindex $everything 0] \
  [lindex $everything end] [expr {[lindex $everything end] - [lindex $everything 0]}] $latest_derated]
close $report
puts [exec cat $::env(FLOW_DIR)/reports/$::env(STAGE)_clock_$::env(CORNER).txt]
