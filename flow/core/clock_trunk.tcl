# =============================================================================
# clock_trunk.tcl   Trunk of clk along the row, one tap per part
# =============================================================================

# Left to the tree builder, clk reached the pass-through's second stage in
# the east column through a branch that ran from the scheduler to x = 529 um
# and back to 347 um before it went east, 110 to 136 ps after the mean. The
# trunk follows the floorplan instead: from the root buffer down into the
# middle of the scheduler column, then west and east along the row with one
# buffer at each stop, where a stop is beside a tile clock pin or in a
# column. Each stop drives the next one and the tap buffers beside it, one
# for each tile clock pin and one for each column's registers. The tree
# builder is then given only the taps of the columns (and the gated nets
# below them), so that it builds the trees below the taps and leaves the
# trunk as it stands. The taps are matched after the trees stand
# (clock_taps.tcl).
source $::env(FC_DIR)/clock_roots.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set root   [$block findNet clk_root]

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc tcl::mathfunc::avg {args} {
  return [expr {[tcl::mathfunc::sum {*}$args] / double([llength $args])}]
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}


# ---- Sinks by tap -----------------------------------------------------------------
# A tile clock pin is a tap of its own. Every other sink of clk belongs to
# the region whose box holds it, or else to the nearest region. The tree
# builder does not count the delay of a clock gate and the tree behind it
# into the branch that reaches the gate, so the registers behind the
# scheduler's gates came up to 115 ps after those of its own tap. Clock gates
# therefore hang on taps apart from the registers, one for the small gates
# of each region and one for each gate of more loads than the tree's
# loads than one clock buffer drives, so that the taps can be matched.
set gate_fanout 32
proc region_of {regions x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e12
  dict for {name region} $regions {
    foreach box [dict get $region boxes] {
      lassign [lmap value $box {expr {$value * $dbu}}] x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {$dx + $dy}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return $best
}

set sinks [dict create]
set tiles [dict create]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set tap [$inst getName]
    dict set tiles $tap [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  } elseif {[string match $::env(FC_CLOCK_GATE_MASTERS) [$master getName]]} {
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
      }
    }
    if {$loads > $gate_fanout} {
      set tap [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    } else {
      set tap [region_of $fc_regions $x $y]_gates
    }
  } else {
    set tap [region_of $fc_regions $x $y]
  }
  dict lappend sinks $tap [list $iterm $x $y]
}

# ---- Tap places -------------------------------------------------------------------
# A tile's tap stands 2 um off its clock pin, away from the tile. A column's
# stands at the middle of its sinks.
set spine [expr {([$core yMin] + [$core yMax]) / 2}]
set taps [dict create]
dict for {tap members} $sinks {
  if {[dict exists $tiles $tap]} {
    lassign [lindex $members 0] iterm x y
    set x [expr {$x + [dict get $tiles $tap] * 2 * $dbu}]
  } else {
    set x [expr {round([tcl::mathfunc::avg {*}[lmap member $members {lindex $member 1}]])}]
    set y [expr {round([tcl::mathfunc::avg {*}[lmap member $members {lindex $member 2}]])}]
  }
  dict set taps $tap [list $x $y]
}

# ---- Trunk ------------------------------------------------------------------------
# Cells go straight onto free sites and stay there, so that legalizing does
# not move the trunk away from the places its delays were matched at.
set ::trunk_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc place_trunk_cell {inst x y} {
  lassign [::slots::take [[$inst getMaster] getWidth] [expr {round($x)}] [expr {round($y)}] $::trunk_box] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

proc new_buffer {name input x y} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::env(FC_CLOCK_BUFFER)]
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_trunk_cell $inst $x $y
  return $net
}

# The middle stop sits under the root in the scheduler column and drives the
# taps of that column's own sinks. The other stops follow the taps west and
# east of it, the tile clock pins beside the column among them. Taps within
# a channel's width of each other share a stop.
set root_driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
lassign [$root_driver getAvgXY] found middle_x root_y
set middle [new_buffer clk_trunk_middle $root $middle_x $spine]
set stop_of [dict create]
set middle_region [region_of $fc_regions $middle_x $spine]
dict for {tap place} $taps {
  if {![dict exists $tiles $tap] && [region_of $fc_regions {*}$place] eq $middle_region} {
    dict set stop_of $tap $middle
  }
}
set width [expr {8 * $dbu}]
foreach side {west east} sign {-1 1} {
  set ordered [lsort -real -index 1 [lmap {tap place} $taps {
    set distance [expr {$sign * ([lindex $place 0] - $middle_x)}]
    expr {$distance > $width && ![dict exists $stop_of $tap] ? [list $tap $distance] : [continue]}
  }]]
  set net $middle
  set stop_x $middle_x
  set count 0
  foreach entry $ordered {
    lassign $entry tap distance
    set x [lindex [dict get $taps $tap] 0]
    if {abs($x - $stop_x) > $width} {
      set stop_x $x
      set net [new_buffer clk_trunk_${side}_[incr count] $net $stop_x $spine]
    }
    dict set stop_of $tap $net
  }
}
dict for {tap place} $taps {
  if {![dict exists $stop_of $tap]} {
    dict set stop_of $tap $middle
  }
}

# ---- Taps -------------------------------------------------------------------------
set tap_nets {}
dict for {tap members} $sinks {
  lassign [dict get $taps $tap] x y
  set net [new_buffer clk_tap_$tap [dict get $stop_of $tap] $x $y]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {![dict exists $tiles $tap]} {
    lappend tap_nets [$net getName]
  }
  puts "clock trunk: tap $tap at [microns $x] [microns $y] on [[dict get $stop_of $tap] getName], [llength $members] sinks"
}

# ---- Nets for the tree builder ----------------------------------------------------
# Only listed nets get a tree, so the nets behind the clock gates under each
# column's tap are listed too, and the root net of ring_clk.
set pending [concat $tap_nets ring_clk_root]
set listed {}
while {[llength $pending]} {
  set pending [lassign $pending name]
  if {$name in $listed} {
    continue
  }
  lappend listed $name
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match $::env(FC_CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [[$output getNet] getName]
      }
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$listed}"
puts "clock trunk: [dict size $stop_of] taps, trees on [llength $listed] nets"
