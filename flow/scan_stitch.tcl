# =============================================================================
# scan_stitch.tcl   Stitch the tile's scan chains by location
# =============================================================================

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set chains  $::env(TILE_SCAN_CHAINS)

# ---- Helpers -------------------------------------------------------------------
proc matches_sync {name} {
  foreach pattern $::env(TILE_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ---- First placement -----------------------------------------------------------
# The pins are fixed at the floorplan, so the flow skips its placement without
# pins. This one only gives the flops a location to order the chains by.
global_placement -density [place_density_with_lb_addon]

# ---- Scan flops ----------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total scan flops for $chains chains"
}

# ---- Chain order ---------------------------------------------------------------
# Chain c takes the c-th quarter of the flops by x and runs through it north
# to south in bands two rows high, turning at the end of each band, so that it
# ends next to its scan output on the south edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {2 * $row_height}]
set by_x [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set keyed {}
  foreach flop [lrange $by_x $first $last] {
    lassign $flop inst x y
    set level [expr {-($y / $band)}]
    set along [expr {$level % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $level $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set members {}
  foreach entry $keyed {
    lappend members [lindex $entry 0]
  }

  # A synchronizer's first stage must not drive the scan output
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![matches_sync [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lappend order $members
}

# ---- Stitch --------------------------------------------------------------------
# The scan output port is moved off its tie onto the last flop's output net,
# and the tie and buffers that fed it are removed once they drive nothing.
set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old != "NULL" && [llength [$old getITerms]] > 0 && [llength [$old getBTerms]] == 0} {
    set driver {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {} || [llength [$old getITerms]] > 1} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# ---- Clock gate test enables -----------------------------------------------------
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(TILE_CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  if {[$se getNet] != $scan_en} {
    $se connect $scan_en
    incr moved
  }
}

# ---- Report --------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s  %-40s %s" chain length first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set line [format "%-6d %7d  %-40s %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report $line
  puts "scan: $line"
}
close $report
puts "scan: $total flops in $chains chains, $removed tie drivers removed,\
  $gates clock gates with SE on scan_en ($moved reconnected)"
