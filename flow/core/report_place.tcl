# =============================================================================
# report_place.tcl   Placed top: outline, regions, timing, congestion, DEF
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FC_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc inside {inst region} {
  set b [$inst getBBox]
  foreach box [$region getBoundaries] {
    if {[$b xMin] >= [$box xMin] && [$b xMax] <= [$box xMax] && [$b yMin] >= [$box yMin] && [$b yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ---- Outline and utilization ---------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "%-34s %s x %s um" "die" [um [$die dx]] [um [$die dy]]]
puts $summary [format "%-34s %s %s %s %s um" "core" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts $summary [format "%-34s %.2f" "aspect (die width to height)" [expr {double([$die dx]) / [$die dy]}]]
puts $summary [format "%-34s %d" "standard cells (taps included)" $cells]
puts $summary [format "%-34s %.1f um2" "standard cell area" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "%-34s %.1f %%" "utilization of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-34s %.1f %%" "utilization outside the tiles" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

set slvt 0
foreach inst [$block getInsts] {
  incr slvt [string match *_SL [[$inst getMaster] getName]]
}
puts $summary [format "%-34s %.1f %%" "SLVT share of the cells" [expr {100.0 * $slvt / $cells}]]

# ---- Tiles -------------------------------------------------------------------------------
dict for {name place} $fc_tiles {
  set inst [$block findInst $name]
  set b [$inst getBBox]
  puts $summary [format "%-34s %s %s %s %s" "tile $name" [um [$b xMin]] [um [$b yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---- Regions -------------------------------------------------------------------------
foreach region [$block getRegions] {
  set members 0
  set placed_in 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      incr placed_in [inside $inst $region]
    }
  }
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] == "NULL" && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" \
        && [inside $inst $region]} {
      incr others
    }
  }
  puts $summary [format "%-34s %d of %d members inside, %d other cells" "region [$region getName]" \
    $placed_in $members $others]
}

# ---- Port buffers and clamps -----------------------------------------------------------
set buffers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] == "NULL"} {
    continue
  }
  set place "no buffer"
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set group [$inst getGroup]
      set place [expr {$group == "NULL" ? "no region" : [$group getName]}]
    }
  }
  dict incr buffers $place
}
dict for {place count} $buffers {
  puts $summary [format "%-34s %d" "port buffers, $place" $count]
}

set clamp_region [$block findRegion clamp]
set clamps 0
set clamps_in 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp\d} [$inst getName]] && [string match AND* [[$inst getMaster] getName]]} {
    incr clamps
    incr clamps_in [inside $inst $clamp_region]
  }
}
puts $summary [format "%-34s %d of %d in the clamp region" "clamps" $clamps_in $clamps]

# ---- Timing at the slow corner ---------------------------------------------------------
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $summary [format "%-34s %.1f ps" "setup WNS" $wns]
puts $summary [format "%-34s %.1f ps" "setup TNS" $tns]
puts $summary [format "%-34s %d" "setup violating endpoints" [sta::endpoint_violation_count max]]
puts $summary [format "%-34s %.1f ps" "hold WNS (ideal clocks)" [sta::worst_slack -min]]

set paths $::env(REPORTS_DIR)/3_worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input} -digits 1 > $paths
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $::env(REPORTS_DIR)/3_worst_endpoints.rpt

# ---- Placed DEF ---------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_place.def

# ---- Congestion ---------------------------------------------------------------------------
# A trial global route shows where the placement crowds the layers. It is not
# kept, and routing starts again from the placed database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
close $summary
puts [read [open $::env(REPORTS_DIR)/3_place_summary.rpt]]
