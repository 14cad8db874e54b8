# =============================================================================
# pdn_post.tcl   VDD_SW cut back to the switched tiles, then bumps
# =============================================================================

set block [ord::get_db_block]
set net   [$block findNet VDD_SW]

# ---- Switched outlines -------------------------------------------------------------
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm VDD] getNet] == $net} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---- Trim -------------------------------------------------------------------------
# The core grid lays VDD_SW in its M9 slot across the whole block. Each strap
# is cut to the outline of the switched tile under it, and the rest removed.
set kept 0
set removed 0
foreach swire [$net getSWires] {
  set pieces {}
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
      continue
    }
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1} {
        lappend pieces [list [$wire getTechLayer] [$wire xMin] $y0 [$wire xMax] $y1 [$wire getWireShapeType]]
      }
    }
    odb::dbSBox_destroy $wire
    incr removed
  }
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1 shape
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
    incr kept
  }
}

foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
puts "pdn: $kept VDD_SW straps kept over the switched tiles, $removed cut"

source $::env(FC_DIR)/bumps.tcl
