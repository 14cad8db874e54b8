# =============================================================================
# regions.tcl   Columns and clamp strip as placement regions
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Members must stay inside their region, and other cells may still enter it,
# so that repeaters and the clock tree can use the room they need there.
set group_of [dict create]
dict for {name spec} $fc_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $spec boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach prefix [dict get $spec prefixes] {
    dict set group_of $prefix $group
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^./]+)[./]} [$inst getName] -> prefix] && [dict exists $group_of $prefix]} {
    [dict get $group_of $prefix] addInst $inst
    dict incr members $prefix
  }
}

# Cells of the top level itself, such as the inverters that make Q of a
# register's QN or the test bypass of a reset synchronizer, join the region
# that most of the cells they connect to lie in. Left loose, they would be
# placed anywhere along their nets.
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] != $inst && $group != "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  if {[llength $ranked] == 2 || ([llength $ranked] > 2 && [lindex $ranked 1] > [lindex $ranked 3])} {
    [lindex [[$block findRegion [lindex $ranked 0]] getGroups] 0] addInst $inst
    incr adopted
  }
}
puts "regions: $adopted top-level cells joined the region of most of their neighbours"

dict for {name spec} $fc_regions {
  set count 0
  foreach prefix [dict get $spec prefixes] {
    if {![dict exists $members $prefix]} {
      error "regions: no instance of $prefix for region $name"
    }
    incr count [dict get $members $prefix]
  }
  if {$count > 0} {
    puts "regions: $name holds $count cells of [dict get $spec prefixes]"
  }
}
