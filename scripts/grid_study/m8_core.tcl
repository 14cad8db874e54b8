# ==============================================================================
# m8_core.tcl
# Grid study: M8 across the whole core
# ==============================================================================

# Straps of 2 um with 1 um gaps run the whole length of the die, VDD and VSS
# in turn, each joined to every M9 strap of its net that it crosses. Within
# the switched tiles' outlines the VDD straps carry VDD_SW instead, 1 um
# short of each edge. The rails' stacks are left as they are, which stands
# for rails that rise to M7 straps joined to M8.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set switched {}
set tile_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tile_y [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  if {[[[$inst findITerm VDD] getNet] getName] eq "VDD_SW"} {
    lappend switched [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set switched [lsort -integer -index 0 $switched]

proc via_of {net} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "M8"} {
        return [$wire getBlockVia]
      }
    }
  }
  error "grid study: no via between M8 and M9 on [$net getName]"
}

proc strap {net_name x0 y x1} {
  global m8 m9 dbu
  set net   [[ord::get_db_block] findNet $net_name]
  set via   [via_of $net]
  set swire [lindex [$net getSWires] 0]
  set top   [expr {$y + 2 * $dbu}]
  odb::dbSBox_create $swire $m8 $x0 $y $x1 $top STRIPE
  set cuts 0
  foreach other [$net getSWires] {
    foreach wire [$other getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m9} continue
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {[$wire yMin] <= $y && [$wire yMax] >= $top && $centre > $x0 + $dbu / 5 && $centre < $x1 - $dbu / 5} {
        odb::dbSBox_create $swire $via $centre [expr {$y + $dbu}] STRIPE
        incr cuts
      }
    }
  }
  return $cuts
}

set rows 0
set cuts 0
for {set y [expr {$dbu / 2}]} {$y + 2 * $dbu <= [$die yMax]} {incr y [expr {3 * $dbu}]} {
  if {$rows % 2} {
    incr cuts [strap VSS [$die xMin] $y [$die xMax]]
  } else {
    set x [$die xMin]
    if {$y >= [lindex $tile_y 0] && $y + 2 * $dbu <= [lindex $tile_y 1]} {
      foreach span $switched {
        lassign $span low high
        incr cuts [strap VDD $x $y [expr {$low - $dbu}]]
        incr cuts [strap VDD_SW $low $y $high]
        set x [expr {$high + $dbu}]
      }
    }
    incr cuts [strap VDD $x $y [$die xMax]]
  }
  incr rows
}
puts "grid study: $rows M8 rows across the core, $cuts vias to M9"
