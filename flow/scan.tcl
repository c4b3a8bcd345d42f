source flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The odb swap needs equal pins, so the flop is rebuilt under its own name with its nets moved over.
proc swap_flop {block inst master} {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

# scan flops
# Every flop but the synchronizer stages becomes its scan twin of the same drive and threshold. SDFH has QN
# only, as DFFHQN has, so the functional pins keep their nets and each chain inverts at every stage.
set swapped [dict create]
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match *sync_stage* [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "flop [$inst getName] of $master has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] of $master has no scan twin in the libraries"
  }
  set scan_flop [swap_flop $block $inst $twin]
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
  puts "scan: $count flops now $master"
}
puts "scan: $synchronizers synchronizer flops left unscanned"
if {$synchronizers == 0} {
  error "no synchronizer flop found by name, so they may have been swapped under another name"
}

global_connect
write_db $::env(FLOW_DIR)/2_scan.odb
