# Placement fences: a region with its boxes and the group of cells that it holds, and their removal once the
# global placement is done. A fence of type EXCLUSIVE keeps every other cell out; INCLUSIVE only holds its own.

proc fence {name boxes pattern {type EXCLUSIVE}} {
  set region [odb::dbRegion_create $::block $name]
  if {$region eq "NULL"} {
    error "fence $name exists already"
  }
  $region setRegionType $type
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x_min y_min x_max y_max
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "fence $name holds no cells"
  }
  puts [format "fence %-6s %6d cells in %s" $name $members [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}]]]
}

# The fences guide the global placement alone. Cells that repairs and the clock tree add would join no fence
# and be legalized outside all of them, so the fences are taken away once the global placement is done, and
# the later steps move cells only locally.
proc drop_fences {} {
  set dropped 0
  foreach group [$::block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$::block getRegions] {
    odb::dbRegion_destroy $region
    incr dropped
  }
  puts "fences: $dropped dropped after global placement"
}
