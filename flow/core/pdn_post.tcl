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

# ---- Bridges between the switched tiles ------------------------------------------
# The two switched tiles sit side by side, and their M8 straps end inside
# their outlines, so VDD_SW would be two islands joined only in the package.
# Two of the M8 straps are carried across the channel between the tiles, at
# a third and two thirds of their height. The VDD and VSS stacks that they
# would meet in the channel must keep 1 um from them, which the kit asks
# between a long M8 strap and another net's stack, and 0.2 um more for the
# stacks on the rails at the edge of the band. The channel's rows in that
# band would then have no stack at all, so the band is taken out of the rows
# with its rails and taps.
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m8    [$tech findLayer M8]
set clear [expr {round(1.2 * $dbu)}]
set straps {}
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] == $m8} {
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set outlines [lsort -integer -index 0 $outlines]
set bridged 0
set cleared 0
foreach left [lrange $outlines 0 end-1] right [lrange $outlines 1 end] {
  set left_ends  [lmap strap $straps {expr {[lindex $strap 0] < [lindex $left 2] && [lindex $strap 2] > [lindex $left 0] ? $strap : [continue]}}]
  set right_ends [lmap strap $straps {expr {[lindex $strap 0] < [lindex $right 2] && [lindex $strap 2] > [lindex $right 0] ? $strap : [continue]}}]
  set rows [lsort -integer -unique [lmap strap $left_ends {lindex $strap 1}]]
  set count [llength $rows]
  foreach share {1 2} {
    set y0 [lindex $rows [expr {$count * $share / 3}]]
    set from [lindex [lsearch -inline -index 1 $left_ends $y0] 2]
    set to   [lindex [lsearch -inline -index 1 $right_ends $y0] 0]
    set y1   [lindex [lsearch -inline -index 1 $left_ends $y0] 3]
    if {$from eq "" || $to eq ""} {
      error "pdn: no M8 strap of VDD_SW at [expr {$y0 / double($dbu)}] um on both switched tiles"
    }
    odb::dbSBox_create [lindex [$net getSWires] 0] $m8 $from $y0 $to $y1 STRIPE
    incr bridged

    # Rows, rails, taps and stacks of the channel in the band
    set band_x0 [lindex $left 2]
    set band_x1 [lindex $right 0]
    set band_y0 [expr {$y0 - $clear}]
    set band_y1 [expr {$y1 + $clear}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $band_x0 && [$box xMax] <= $band_x1 \
            && [$box yMax] > $band_y0 && [$box yMin] < $band_y1} {
        set row_y0 [expr {min([$box yMin], $band_y0)}]
        set row_y1 [expr {max([$box yMax], $band_y1)}]
        set band_y0 $row_y0
        set band_y1 $row_y1
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $band_x0 && [$box xMax] <= $band_x1 \
            && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        odb::dbRow_destroy $row
        incr cleared
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $band_x0 && [$box xMax] <= $band_x1 \
            && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        odb::dbInst_destroy $inst
        incr cleared
      }
    }
    foreach other {VDD VSS} {
      foreach swire [[$block findNet $other] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMin] >= $band_x0 && [$wire xMax] <= $band_x1 \
                && [$wire yMin] >= $band_y0 && [$wire yMax] <= $band_y1 \
                && ([$wire isVia] || [[$wire getTechLayer] getName] ne "M9")} {
            odb::dbSBox_destroy $wire
            incr cleared
          }
        }
      }
    }
  }
}
puts "pdn: $bridged M8 bridges of VDD_SW between the switched tiles, $cleared rows, taps and supply shapes cleared under them"

foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
puts "pdn: $kept VDD_SW straps kept over the switched tiles, $removed cut"

source $::env(FC_DIR)/bumps.tcl
