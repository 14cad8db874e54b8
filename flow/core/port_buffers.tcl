# =============================================================================
# port_buffers.tcl   A buffer at each port, grouped with its region
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

set block [ord::get_db_block]
buffer_ports -buffer_cell $::env(FC_PORT_BUFFER)

# ---- Buffer of each port ------------------------------------------------------------
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# ---- Groups --------------------------------------------------------------------------
# Buffers of the edge ports join their column, and the output buffers of the
# switched planes join the clamps below them.
set region_of_port [dict create]
dict for {name spec} $fc_regions {
  foreach port [dict get $spec ports] {
    dict set region_of_port $port $name
  }
}

set buffered 0
set grouped [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer == "NULL"} {
    continue
  }
  incr buffered
  regsub {\[\d+\]$} [$bterm getName] {} base
  if {[dict exists $region_of_port $base]} {
    set region [dict get $region_of_port $base]
    [lindex [[$block findRegion $region] getGroups] 0] addInst $buffer
    dict incr grouped $region
  }
}

puts "port buffers: $buffered ports buffered"
dict for {region count} $grouped {
  puts "port buffers: $count in region $region"
}
