# one corner a session
set timing_corners $::env(CLOCK_CORNER)
source flow/libraries.tcl
read_db $::env(CLOCK_DB)
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The constraints choose the port budgets' reference register by its clock arrival, so the wires come
# before them, as in the sign-off, and the SPEF is read again after them for the loads that they set.
proc wires {} {
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
wires
# The constraints' port budgets follow the tree only once the tree is declared built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
wires

# clock sinks by region
# Each flop and macro clock pin is traced back through buffers, inverters and at most one regional gate to
# its clock port. The drivers on the way are kept, to find the point that two sinks share.
set macro_clocks {fakeram7_64x256 {clk} fakeregfile_64x64 {wclk rclk}}
proc trace_clock {iterm} {
  set gate ""
  set drivers [list]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate $drivers]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set drivers [linsert $drivers 0 $driver]
    if {[string match ICG* $master]} {
      if {![regexp {u_clocking[./]u_gate_((port|pair)\d+)[./]u_icg$} [$inst getName] -> region]} {
        error "clock gate [$inst getName] is no regional gate"
      }
      if {$gate ne ""} {
        error "[$inst getName] follows the gate of $gate"
      }
      set gate $region
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock passes [$inst getName] ($master)"
    }
  }
  error "clock path of more than 64 cells"
}

set block [ord::get_db_block]
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    set pins CLK
  } elseif {[dict exists $macro_clocks $master]} {
    set pins [dict get $macro_clocks $master]
  } else {
    continue
  }
  foreach pin $pins {
    lassign [trace_clock [$inst findITerm $pin]] port gate drivers
    switch -- $port {
      xbar_clk {set region [expr {$gate eq "" ? "ungated" : $gate}]}
      ring_clk {set region ring}
      default {error "[$inst getName]/$pin is clocked from port $port"}
    }
    dict lappend sinks $region [list "[$inst getName]/$pin" $drivers]
  }
}

# arrivals
# Late and early arrivals carry the constraints' derates. The nominal ones are read after the derates are
# taken off.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival {pin edge} {
  return [get_property $pin [expr {$edge eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}
set arrivals [dict create]
set latest ""
set earliest ""
dict for {region members} $sinks {
  foreach member $members {
    set pin [get_pins [lindex $member 0]]
    set late [arrival $pin late]
    set early [arrival $pin early]
    dict set arrivals [lindex $member 0] [list $late $early]
    if {$region eq "ring"} {
      continue
    }
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $member $late]
    }
    if {$earliest eq "" || $early < [lindex $earliest 1]} {
      set earliest [list $member $early]
    }
  }
}

# skew with derates
# It runs from the earliest early arrival to the latest late arrival, less the pessimism on the part of the
# tree that both sinks share, as a path between them would see it.
set credit 0.0
if {$latest ne ""} {
  set common ""
  foreach first [lindex $latest 0 1] second [lindex $earliest 0 1] {
    if {$first ne $second || $first eq ""} {
      break
    }
    set common $first
  }
  if {$common ne ""} {
    set common_pin [sta_pin $common]
    set credit [expr {[arrival $common_pin late] - [arrival $common_pin early]}]
  }
}

# enable slack of the regional gates
set gates [concat [lmap port {0 1 2 3 4 5 6 7} {string cat port $port}] [lmap pair {0 1 2 3} {string cat pair $pair}]]
set enables [dict create]
foreach gate $gates {
  set enable [get_pins u_clocking.u_gate_$gate.u_icg/ENA]
  dict set enables $gate [list [get_property $enable slack_max] [get_property $enable slack_min]]
}

unset_timing_derate
dict for {region members} $sinks {
  foreach member $members {
    dict lappend arrivals [lindex $member 0] [arrival [get_pins [lindex $member 0]] late]
  }
}

# regions
set report [open $::env(CLOCK_REPORT) w]
proc out {file text} {
  puts $text
  puts $file $text
}
out $report "clock report, $timing_corners corner, database $::env(CLOCK_DB)"
out $report [format "%-8s %6s %8s %8s %8s %8s %8s" region sinks min max mean late skew]
set nominal_min inf
set nominal_max -inf
foreach region [concat $gates ungated ring] {
  if {![dict exists $sinks $region]} {
    out $report [format "%-8s %6d" $region 0]
    continue
  }
  set values [list]
  set late_max -inf
  foreach member [dict get $sinks $region] {
    lassign [dict get $arrivals [lindex $member 0]] late early nominal
    lappend values $nominal
    set late_max [expr {max($late_max, $late)}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  out $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $region [llength $values] $low $high $mean $late_max \
    [expr {$high - $low}]]
  if {$region ne "ring"} {
    set nominal_min [expr {min($nominal_min, $low)}]
    set nominal_max [expr {max($nominal_max, $high)}]
  }
}
out $report "arrivals (ps) at the clock pins are nominal, but for late, which is the latest with derates"

# port budgets' reference
# The constraints count the port budgets from the register whose arrival is nearest the mean over the clock's
# registers, each taken midway between its early and late arrival; chip integration aligns the neighbours to it.
foreach clock {xbar_clk ring_clk} {
  out $report [format "%-8s mean arrival %.1f ps, reference register %s" $clock [mean_clock_arrival $clock] \
    [get_full_name [lindex [at_mean_arrival $clock] 3]]]
}

# xbar_clk limits
# The specification's limits hold with derates. Its skew target without derates is reported but does not fail.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 380}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60}]
set skew_target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 30}]
set misses [list]
if {$latest eq ""} {
  out $report "FAIL no xbar_clk sink found"
  lappend misses sinks
} else {
  set late [lindex $latest 1]
  set derated_skew [expr {$late - [lindex $earliest 1] - $credit}]
  set nominal_skew [expr {$nominal_max - $nominal_min}]
  foreach {key name value limit kind} [list \
      insertion "insertion, latest late arrival" $late $insertion_limit limit \
      skew "skew with derates" $derated_skew $skew_limit limit \
      nominal_skew "skew without derates" $nominal_skew $skew_target target] {
    if {$value <= $limit} {
      set verdict pass
    } elseif {$kind eq "limit"} {
      set verdict FAIL
      lappend misses $key
    } else {
      set verdict over
    }
    out $report [format "%-4s xbar_clk %-30s %7.1f ps, %s %g ps" $verdict $name $value $kind $limit]
  }
  out $report "     latest [lindex $latest 0 0], earliest [lindex $earliest 0 0]"
}

# enable slack
out $report [format "%-8s %10s %10s" gate setup hold]
dict for {gate slacks} $enables {
  out $report [format "%-8s %10.1f %10.1f" $gate {*}$slacks]
}
out $report "enable slack (ps) is with derates and is reported only, since sign-off times the gates"
close $report

# a bad input must miss the limits named in EXPECT_FAIL
if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) ne ""} {
  set met [list]
  foreach key [split $::env(EXPECT_FAIL) ,] {
    if {$key ni $misses} {
      lappend met $key
    }
  }
  if {[llength $met] > 0} {
    puts "FAIL the bad input met [join $met {, }]"
    exit 1
  }
  puts "the bad input missed $::env(EXPECT_FAIL), as it must"
  exit 0
}
# A miss passes only where the pending list names it for this corner (clock:insertion:slow,
# clock:skew:fast), and a listed limit that is met fails, since its row must go.
set listed [list]
if {[info exists ::env(CLOCK_PENDING)]} {
  set file [open $::env(CLOCK_PENDING)]
  while {[gets $file line] >= 0} {
    if {[regexp {^clock:(\S+):(\S+)} $line -> key corner] && $corner eq $timing_corners} {
      lappend listed $key
    }
  }
  close $file
}
set failed [list]
foreach key $misses {
  if {$key in $listed} {
    puts "clock report: $key missed, listed in the pending list"
  } else {
    lappend failed "$key missed"
  }
}
foreach key $listed {
  if {$key ni $misses} {
    lappend failed "$key met but still listed in the pending list"
  }
}
if {[llength $failed] > 0} {
  puts "clock report: [join $failed {, }]"
  exit 1
}
puts "clock report: limits met or pending"
