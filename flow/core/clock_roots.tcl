# =============================================================================
# clock_roots.tcl   Clock root buffers at the clock pins
# =============================================================================

# Each clock enters through a strong buffer right at its pin, and the tree is
# built from there. Left to the tree builder, the root of clk was placed at
# the west end of the row, and the pin's net ran 290 um on the port's driver
# with slews near 500 ps.
source $::env(FC_FLOORPLAN_TCL)
source $::env(FC_DIR)/slots.tcl
::slots::init

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(FC_CLOCK_ROOT)]

foreach port {clk ring_clk} region {scheduler west} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set sinks [$net getITerms]

  set inst [odb::dbInst_create $block $master ${port}_root_buffer]
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $root

  set pin [$bterm getBBox]
  lassign [lindex [dict get $fc_regions $region boxes] 0] x0 y0 x1 y1
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  lassign [::slots::take [$master getWidth] [$pin xMin] [$pin yMin] $box] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "clock roots: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] for [llength $sinks] sinks"
}
global_connect
