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

# ---- Grid above the tiles ------------------------------------------------------------
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set m8   [$tech findLayer M8]
set m9   [$tech findLayer M9]
set core [$block getCoreArea]
set die  [$block getDieArea]

proc supply_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $layer} {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $shapes
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[$inst findITerm VDD] getNet] getName]]
  }
}
set tiles [lsort -integer -index 0 $tiles]

# The tiles' grids leave every third M8 slot free. A VSS via between M8 and M9
# serves as the model for the vias that the straps added below need.
set cut89 ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "M8"} {
      set cut89 [$wire getBlockVia]
      break
    }
  }
  if {$cut89 ne ""} break
}
if {$cut89 eq ""} {
  error "pdn: no via of VSS between M8 and M9 to copy"
}

proc add_strap {cut net_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set m8   [[ord::get_db_tech] findLayer M8]
  set m9   [[ord::get_db_tech] findLayer M9]
  set net  [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
  set cuts 0
  foreach strap [supply_shapes $net $m9] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
      odb::dbSBox_create $wire $cut [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr cuts
    }
  }
  return $cuts
}

# ---- VDD in the free slot ----------------------------------------------------------
# Every tile gets VDD on M8 in its free slot too, 2 um above each VSS strap.
# Over the switched tiles this is the only VDD on M8, and it carries VDD to
# the always-on cells beside and past them, which no VDD bump is near. The
# straps end at the tile's outline, clear of the stacks in the channels.
set step   [expr {2 * $dbu}]
set added  0
set cuts   0
foreach tile $tiles {
  lassign $tile tx0 ty0 tx1 ty1
  foreach strap [supply_shapes [$block findNet VSS] $m8] {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 > 10 * $dbu && $x0 < $tx1 && $x1 > $tx0 && $y0 >= $ty0 && $y1 + $step <= $ty1} {
      incr cuts [add_strap $cut89 VDD [expr {max($x0, $tx0)}] [expr {$y0 + $step}] \
                   [expr {min($x1, $tx1)}] [expr {$y1 + $step}]]
      incr added
    }
  }
}
puts "pdn: $added M8 straps of VDD in the tiles' free slot, $cuts vias to M9"

# ---- Bridges -----------------------------------------------------------------------
# The tiles' M8 straps end at their outlines, so without bridges the only
# path along the block between the bumps' columns would be the rails. In
# each channel between two tiles, across the scheduler column, and in the
# strips between the end tiles and the core's edges, the M8 straps of the
# nets that both sides carry go across at a third and two thirds of the
# tiles' height. In the scheduler column, the densest logic of the top, they
# carry the current sideways from the bumps' M9 straps, where the rails
# alone left 31 mV at its east edge. Another net's stack
# must keep 1 um from a long M8 strap, and 0.2 um more is left for the
# stacks on the rails at the band's edge, so the rows in each band are taken
# out with their rails, taps and stacks.
set clear [expr {round(1.2 * $dbu)}]
set spans {}
set previous ""
foreach tile $tiles {
  lassign $tile tx0 ty0 tx1 ty1 supply
  if {$previous eq ""} {
    lappend spans [list [$core xMin] $tx0 VDD $supply 0 1 [$die xMin] $tx0]
  } else {
    lappend spans [list [lindex $previous 2] $tx0 [lindex $previous 4] $supply 1 1 [lindex $previous 2] $tx0]
  }
  set previous $tile
}
lappend spans [list [lindex $previous 2] [$core xMax] [lindex $previous 4] VDD 1 0 [lindex $previous 2] [$die xMax]]

# Only the tiles' straps count, not the pads of the rails' stacks on M8.
set vss_straps [lmap strap [supply_shapes [$block findNet VSS] $m8] {
  expr {[lindex $strap 2] - [lindex $strap 0] > 10 * $dbu ? $strap : [continue]}
}]
set vss_rows [lsort -integer -unique [lmap strap $vss_straps {lindex $strap 1}]]
set strap_dy [expr {[lindex $vss_straps 0 3] - [lindex $vss_straps 0 1]}]
set count    [llength $vss_rows]
set bridged  0
set cleared  0
foreach span $spans {
  lassign $span band_x0 band_x1 left_power right_power left_tile right_tile clear_x0 clear_x1
  foreach share {1 2} {
    set y0 [lindex $vss_rows [expr {$count * $share / 3}]]
    set nets [list [list VSS $y0] [list VDD [expr {$y0 + $step}]]]
    if {$left_power eq $right_power} {
      lappend nets [list $left_power [expr {$y0 - $step}]]
    }
    set ys   [lmap item $nets {lindex $item 1}]
    set low  [expr {[tcl::mathfunc::min {*}$ys] - $clear}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $strap_dy + $clear}]

    # Rows, rails, taps and stacks in the band
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $clear_x0 && [$box xMax] <= $clear_x1 && [$box yMax] > $low && [$box yMin] < $high} {
        set low  [expr {min([$box yMin], $low)}]
        set high [expr {max([$box yMax], $high)}]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $clear_x0 && [$box xMax] <= $clear_x1 && [$box yMin] >= $low && [$box yMax] <= $high} {
        odb::dbRow_destroy $row
        incr cleared
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $clear_x0 && [$box xMax] <= $clear_x1 \
            && [$box yMin] >= $low && [$box yMax] <= $high} {
        odb::dbInst_destroy $inst
        incr cleared
      }
    }
    foreach other {VDD VSS} {
      foreach swire [[$block findNet $other] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMin] >= $clear_x0 && [$wire xMax] <= $clear_x1 && [$wire yMin] >= $low && [$wire yMax] <= $high \
                && ([$wire isVia] || [[$wire getTechLayer] getName] ne "M9")} {
            odb::dbSBox_destroy $wire
            incr cleared
          }
        }
      }
    }

    # Straps across, from the end of one tile's strap to the next
    foreach item $nets {
      lassign $item net_name y
      set x0 $band_x0
      set x1 $band_x1
      foreach strap [supply_shapes [$block findNet $net_name] $m8] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 != $y || $sx1 - $sx0 < 10 * $dbu} continue
        if {$left_tile && $sx0 < $band_x0 && $sx1 >= $band_x0 - 5 * $dbu} { set x0 $sx1 }
        if {$right_tile && $sx1 > $band_x1 && $sx0 <= $band_x1 + 5 * $dbu} { set x1 $sx0 }
      }
      add_strap $cut89 $net_name $x0 $y $x1 [expr {$y + $strap_dy}]
      incr bridged
    }
  }
}
puts "pdn: $bridged M8 bridges across [llength $spans] channels and strips, $cleared rows, taps and supply shapes cleared under them"


# ---- Wide M9 outside the switched tiles -----------------------------------------
# Away from the switched tiles the VDD_SW slot of M9 is empty, so the VSS
# strap takes its near half and the next VDD strap its far half, which keeps
# the 1 um gap between them.
set widened 0
set switched_spans [lmap outline $outlines {list [lindex $outline 0] [lindex $outline 2]}]
foreach {net_name side} {VSS 1 VDD -1} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m9} continue
      set x0 [$wire xMin]
      set x1 [$wire xMax]
      set nx0 [expr {$side > 0 ? $x0 : $x0 - $dbu}]
      set nx1 [expr {$side > 0 ? $x1 + $dbu : $x1}]
      set over [expr {$nx0 < [$die xMin] || $nx1 > [$die xMax]}]
      foreach span $switched_spans {
        if {$nx0 < [lindex $span 1] + $dbu && $nx1 > [lindex $span 0] - $dbu} { set over 1 }
      }
      if {$over} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $m9 $nx0 $y0 $nx1 $y1 $type
      incr widened
    }
  }
}
puts "pdn: $widened M9 straps of VDD and VSS widened to 2 um"

foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
puts "pdn: $kept VDD_SW straps kept over the switched tiles, $removed cut"

source $::env(FC_DIR)/bumps.tcl
