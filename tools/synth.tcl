set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(THREADS)

# libraries at SS
# RVT comes first and alone supplies the flops and clock gates. LVT and SLVT add faster logic only.
# The macros come last, since the first library sets the units (ps, fF).
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_64x256.lib]

# wires
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeregfile_64x64.lef \
  $lef_dir/fakeram7_64x256.lef]

# barred cells
# Every flop must have a scan twin, so that layout can swap it for SDFH: DFFHQx4, the falling-edge,
# set/reset and latch cells have none. Scan flops come from layout, and the only clock gate is the ICGx2
# that the regional gate wrapper instantiates. The thin xp cells are barred as the platform bars them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_R

# sources
set rtl_options [list -top $top]
if {$::env(SYNTH_DEPTH) ne ""} {
  lappend rtl_options -parameter CHANNEL_QUEUE_DEPTH=$::env(SYNTH_DEPTH)
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# hierarchy
# Logic is optimised across module borders but keeps the path of its module, so that the flat netlist
# names every region's cells u_port3.*, u_chpair1.* and so on.
set_keep_hierarchy -all -across

# registers
# Registers keep their names and polarity and are not joined, even where constant or equal from reset, so
# that equivalence and sign-off pair them by name with the RTL. Reset gates keep control outputs known in four-state runs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# layout estimate
# Sign-off counts port budgets from the registers' mean clock arrival, so the estimate leaves the clock
# tree's latency out, which would else make inputs look early and outputs late.
set_layout_estimate -figures {latency 0}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/check_types.txt

# units are the top's instances, so count cells and slack by the first name in each path
proc unit_of {name} {
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return top
  }
  return $unit
}

# cell counts
set cells 0
set macros 0
set registers 0
set buffers 0
set by_unit [dict create]
set by_vt [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr cells
  dict incr by_unit [unit_of [get_full_name $cell]]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[string match DFF* $ref]} {
    incr registers
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* $ref]} {
    incr buffers
  }
  switch -glob $ref {
    *_SL {dict incr by_vt SLVT}
    *_L {dict incr by_vt LVT}
    default {dict incr by_vt RVT}
  }
}
set standard [expr {$cells - $macros}]
set report [open $out/counts.txt w]
puts $report "depth [expr {$::env(SYNTH_DEPTH) eq {} ? {default} : $::env(SYNTH_DEPTH)}]"
puts $report "cells $cells"
puts $report "standard_cells $standard"
puts $report "logic_cells [expr {$standard - $buffers}]"
puts $report "macros $macros"
puts $report "registers $registers"
dict for {vt count} $by_vt {
  puts $report [format "vt %s %d %.1f%%" $vt $count [expr {100.0 * $count / $standard}]]
}
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  puts $report "unit $unit [dict get $by_unit $unit]"
}
close $report

# worst setup slack by unit, at register inputs and output ports
set worst [dict create]
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set unit [unit_of [get_full_name $pin]]
  if {[get_property $pin is_port]} {
    set unit ports
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
set report [open $out/slack_by_unit.txt w]
foreach unit [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  puts $report [format "%-12s %8.1f  %s" $unit $slack [get_full_name $pin]]
}
close $report
file delete $out/paths_by_unit.txt
foreach unit [lsort -dictionary [dict keys $worst]] {
  report_checks -to [lindex [dict get $worst $unit] 1] >> $out/paths_by_unit.txt
}
