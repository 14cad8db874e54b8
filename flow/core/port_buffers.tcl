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

# ---- Lane buffers ----------------------------------------------------------------------
# Each lane buffer is fixed in its strip straight under or over its pin, in
# the row nearest the tile, or below the switched planes in the row nearest
# the die edge, so that the clamps keep the rows next to the tile. Left to the
# placer, a full strip pushed some buffers into the channels.
set start_row [dict create north bottom south top clamp bottom]
set fixed 0
set delayed 0
set lane_input_master [[ord::get_db] findMaster $::env(FC_LANE_INPUT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {![regexp {^lane_} [$bterm getName]]} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer == "NULL" || [$buffer getGroup] == "NULL"} {
    continue
  }
  set region [[$buffer getGroup] getRegion]
  if {![dict exists $start_row [$region getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $strip x0 y0 x1 y1

  # The lane inputs reach the tiles through one buffer, too fast for the hold
  # of the tiles' flops, which stand one tile insertion behind the mean
  # register arrival. A delay cell of the same footprint takes the buffer's
  # place, since the strips have no room for padding beside it.
  if {[$bterm getIoType] eq "INPUT"} {
    $buffer swapMaster $lane_input_master
    incr delayed
  }
  set y [expr {[dict get $start_row [$region getName]] eq "bottom" ? $y0 : $y1 - 1}]
  lassign [::slots::take [[$buffer getMaster] getWidth] $x $y $strip] sx sy orient
  $buffer setOrient $orient
  $buffer setLocation $sx $sy
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr fixed
}

puts "port buffers: $buffered ports buffered, $fixed lane buffers fixed in their strips, $delayed of them delay cells"
dict for {region count} $grouped {
  puts "port buffers: $count in region $region"
}
