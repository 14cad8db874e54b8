# =============================================================================
# bumps.tcl   Bump array over the block and its feed points
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(FC_BUMP_PITCH) * $dbu)}]
set pad   [expr {round($::env(FC_BUMP_PAD) * $dbu)}]
set die   [$block getDieArea]

# ---- Switched tiles ----------------------------------------------------------------
set switched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[[$inst findITerm VDD] getNet] getName] eq "VDD_SW"} {
    set box [$inst getBBox]
    lappend switched [list [$box xMin] [$box xMax]]
  }
}

# ---- Array phase ---------------------------------------------------------------------
# The columns are shifted so that every switched tile has a column whose pad
# lies inside it. Of those phases, one that also puts a column past the east
# edge of the switched tiles wins, so that the always-on cells at the east
# end get VDD bumps of their own, and then the one with the most room to
# spare. Rows are centred on the die.
proc column_inside {x0 pitch pad span} {
  lassign $span low high
  set best -1
  for {set x [expr {$x0 + (($low - $x0) / $pitch) * $pitch}]} {$x <= $high} {incr x $pitch} {
    set room [expr {min($x - $pad / 2 - $low, $high - $x - $pad / 2)}]
    set best [expr {max($best, $room)}]
  }
  return $best
}

proc first_column {x low high pitch pad} {
  while {$x - $pad / 2 >= $low + $pitch} {
    incr x -$pitch
  }
  while {$x - $pad / 2 < $low} {
    incr x $pitch
  }
  return $x
}

set east_edge [tcl::mathfunc::max {*}[lmap span $switched {lindex $span 1}]]
set step [expr {$dbu / 2}]
set best_phase -1
set best_room  -1
set best_east  0
for {set phase 0} {$phase < $pitch} {incr phase $step} {
  set room 1000000000
  foreach span $switched {
    set room [expr {min($room, [column_inside [expr {[$die xMin] + $phase}] $pitch $pad $span])}]
  }
  if {$room < 0} {
    continue
  }
  set first [first_column [expr {[$die xMin] + $phase}] [$die xMin] [$die xMax] $pitch $pad]
  set last  [expr {$first + (([$die xMax] - $pad / 2 - $first) / $pitch) * $pitch}]
  set east  [expr {$last >= $east_edge}]
  if {$east > $best_east || ($east == $best_east && $room > $best_room)} {
    set best_east  $east
    set best_room  $room
    set best_phase $phase
  }
}
if {$best_phase < 0} {
  error "bumps: no column phase puts a pad inside every switched tile"
}

set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set rows   [expr {max(1, $height / $pitch)}]
set y0     [expr {[$die yMin] + ($height - ($rows - 1) * $pitch) / 2}]
set x0     [first_column [expr {[$die xMin] + $best_phase}] [$die xMin] [$die xMax] $pitch $pad]
puts "bumps: columns from [expr {$x0 / double($dbu)}] um, [expr {$best_east ? "one" : "none"}] past the switched tiles"

# ---- Nets of the sites ---------------------------------------------------------------
# A pad wholly over a switched tile carries VDD_SW or VSS, every other pad VDD
# or VSS, alternating like a checkerboard.
set bumps {}
set column 0
for {set x $x0} {$x + $pad / 2 <= [$die xMax]} {incr x $pitch} {
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    set over_switched 0
    foreach span $switched {
      lassign $span low high
      if {$x - $pad / 2 >= $low && $x + $pad / 2 <= $high} {
        set over_switched 1
      }
    }
    set power [expr {$over_switched ? "VDD_SW" : "VDD"}]
    lappend bumps [list [expr {($column + $row) % 2 == 0 ? $power : "VSS"}] $x $y]
  }
  incr column
}

# ---- Feed points --------------------------------------------------------------------
# A bump feeds each M9 strap of its net under its pad over the pad's whole
# height, so the straps get a feed point every 2 um under the pad.
set feed_step [expr {2 * $dbu}]
set feeds [dict create VDD {} VSS {} VDD_SW {}]
foreach bump $bumps {
  lassign $bump net_name x y
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$wire xMax] < $x - $pad / 2 || [$wire xMin] > $x + $pad / 2} {
        continue
      }
      if {$y < [$wire yMin] || $y > [$wire yMax]} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      for {set point [expr {$y - $pad / 2 + $feed_step / 2}]} {$point < $y + $pad / 2} {incr point $feed_step} {
        if {$point >= [$wire yMin] && $point <= [$wire yMax]} {
          dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} \
            [expr {$centre / double($dbu)}] [expr {$point / double($dbu)}]]
        }
      }
      incr count
    }
  }
  if {$count == 0} {
    error "bumps: the $net_name bump at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] meets no M9 strap"
  }
}

# ---- Supply pins of the switched net ----------------------------------------------
# The core grid makes its M9 straps the pins of each net. Those of VDD_SW went
# with the cut, so the straps that are left become its pins.
set vdd_sw [$block findNet VDD_SW]
set bterm  [lindex [$vdd_sw getBTerms] 0]
if {$bterm == ""} {
  set bterm [odb::dbBTerm_create $vdd_sw VDD_SW]
  $bterm setIoType INOUT
  $bterm setSigType POWER
}
if {[llength [$bterm getBPins]] == 0} {
  foreach swire [$vdd_sw getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# ---- Files --------------------------------------------------------------------------
file mkdir $::env(FC_POWER_DIR)
set sites [open $::env(FC_POWER_DIR)/bumps.csv w]
puts $sites "net,x_um,y_um"
foreach bump $bumps {
  lassign $bump net_name x y
  puts $sites [format "%s,%.3f,%.3f" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $sites

set sources [open $::env(FC_POWER_DIR)/power_sources.toml w]
puts $sources "# Feed points of the bump array at [expr {$pitch / $dbu}] um, one on each M9 strap under a pad"
puts $sources "\[power\]"
foreach net_name {VDD VSS VDD_SW} {
  puts $sources "sources.$net_name = \[\n  [join [dict get $feeds $net_name] ",\n  "],\n\]"
}
close $sources

foreach net_name {VDD VSS VDD_SW} {
  set count 0
  foreach bump $bumps {
    if {[lindex $bump 0] eq $net_name} {
      incr count
    }
  }
  puts "bumps: $net_name $count bumps, [llength [dict get $feeds $net_name]] feed points"
}
