# ==============================================================================
# m8_tiles.tcl
# Grid study: M8 over the tiles at the kit's density
# ==============================================================================

# The tiles' M8 straps are 1 um wide in three 2 um slots. At the kit's largest
# density (2 um straps, 1 um gaps) the always-on tiles carry 2 um of each net
# in 6 um, and the switched tiles 2 um of each of three nets in 9 um. The
# model widens the existing straps to that conductance and keeps their vias.
set block [ord::get_db_block]
set m8    [[ord::get_db_tech] findLayer M8]
set dbu   [$block getDbUnitsPerMicron]

set switched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[[$inst findITerm VDD] getNet] getName] eq "VDD_SW"} {
    lappend switched [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

set widened 0
foreach strap_net {VSS VDD VDD_SW} {
  foreach swire [[$block findNet $strap_net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m8} continue
      if {[$wire getDX] < 10 * $dbu || [$wire getDY] != $dbu} continue
      set over_switched 0
      foreach span $switched {
        if {[$wire xMin] < [lindex $span 1] && [$wire xMax] > [lindex $span 0]} {
          set over_switched 1
        }
      }
      if {$over_switched} {
        set grow [expr {round($dbu / 6.0)}]
      } elseif {$strap_net eq "VSS"} {
        set grow [expr {$dbu / 2}]
      } else {
        continue
      }
      set box [list [$wire xMin] [expr {[$wire yMin] - $grow}] [$wire xMax] [expr {[$wire yMax] + $grow}]]
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $m8 {*}$box $type
      incr widened
    }
  }
}
puts "grid study: $widened M8 straps over the tiles widened"
