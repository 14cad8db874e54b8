# =============================================================================
# repeaters.tcl   Planned repeaters in the channels for nets across the row
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($::env(FC_REPEATER_SPAN) * $dbu)}]
set master [[ord::get_db] findMaster $::env(FC_REPEATER)]
if {$master == "NULL"} {
  error "repeaters: no master $::env(FC_REPEATER)"
}

# The repeaters are fixed in place and kept from repair, so that later steps
# can neither pull them over a tile nor chain them up again.

# ---- Room between the tiles ---------------------------------------------------------
# Repeaters can sit only where there are rows: in the channels between tiles
# and in the columns. Each gap in x gets one repeater per crossing net, and a
# gap wider than the span gets one every span.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set core [$block getCoreArea]
set row_y0 [lindex [lindex $tiles 0] 2]
set row_y1 [lindex [lindex $tiles 0] 3]

set halo [expr {round([lindex $fc_halo 0] * $dbu)}]
set gaps {}
set edge [$core xMin]
foreach tile $tiles {
  lassign $tile x0 x1
  lappend gaps [list $edge [expr {$x0 - $halo}]]
  set edge [expr {$x1 + $halo}]
}
lappend gaps [list $edge [$core xMax]]

set sites {}
foreach gap $gaps {
  lassign $gap x0 x1
  set count [expr {max(1, ($x1 - $x0) / $span)}]
  for {set k 0} {$k < $count} {incr k} {
    lappend sites [list [expr {$x0 + ($x1 - $x0) * (2 * $k + 1) / (2 * $count)}] $x0 $x1]
  }
}

# ---- Connections across tiles ----------------------------------------------------------
# The loads of a net that lie beyond a tile from its driver are served by a
# chain of repeaters, one at each site in between, which moves on from site
# to site as long as loads lie farther out. Near loads stay on the driver.
# Only ends whose place the floorplan fixes count: tile pins and members of a
# region. Other cells move freely in the placement that follows.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc anchored {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst getGroup] != "NULL"}]
}

proc tiles_between {tiles a b} {
  set count 0
  foreach tile $tiles {
    lassign $tile x0 x1
    if {$x0 >= min($a, $b) && $x1 <= max($a, $b)} {
      incr count
    }
  }
  return $count
}

set chains {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver == "NULL" || ![anchored [$driver getInst]]} {
    continue
  }
  lassign [pin_place $driver] dx dy
  set sides [dict create east {} west {}]
  foreach load $loads {
    if {![anchored [$load getInst]] || [[$load getInst] isDoNotTouch]} {
      continue
    }
    lassign [pin_place $load] lx ly
    if {abs($lx - $dx) > $span && [tiles_between $tiles $dx $lx] > 0} {
      dict lappend sides [expr {$lx > $dx ? "east" : "west"}] [list $load [expr {abs($lx - $dx)}] $ly]
    }
  }
  dict for {side far} $sides {
    if {[llength $far] > 0} {
      lappend chains [list $net $dx $dy $side [lsort -integer -index 1 $far]]
    }
  }
}

set inserted 0
set placed {}
foreach chain $chains {
  lassign $chain net dx dy side far
  set sign [expr {$side eq "east" ? 1 : -1}]
  set reach [lindex $far end 1]
  set stops {}
  foreach site $sites {
    set distance [expr {$sign * ([lindex $site 0] - $dx)}]
    if {$distance > $span / 4 && $distance < $reach - $span / 4} {
      lappend stops [list $distance {*}$site]
    }
  }
  set current $net
  foreach stop [lsort -integer -index 0 $stops] {
    lassign $stop distance x x0 x1
    set beyond [lmap load $far {expr {[lindex $load 1] > $distance ? $load : [continue]}}]
    if {[llength $beyond] == 0} {
      break
    }
    lassign [lindex $beyond 0] next next_distance next_y
    set y [expr {round($dy + ($next_y - $dy) * double($distance) / $next_distance)}]
    set y [expr {min(max($y, $row_y0), $row_y1 - 1)}]
    lassign [::slots::take [$master getWidth] $x $y [list $x0 $row_y0 $x1 $row_y1]] sx sy orient
    set name "repeater_[incr inserted]"
    set repeater [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_out"]
    [$repeater findITerm A] connect $current
    [$repeater findITerm Y] connect $out
    foreach load $beyond {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out
    }
    $repeater setOrient $orient
    $repeater setLocation $sx $sy
    $repeater setPlacementStatus FIRM
    lappend placed $repeater
    set current $out
    set far $beyond
  }
}

global_connect
foreach repeater $placed {
  $repeater setDoNotTouch 1
}
puts "repeaters: $inserted placed in the channels on [llength $chains] chains across tiles"
