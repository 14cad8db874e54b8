# =============================================================================
# clock_taps.tcl   Trunk taps matched at both corners
# =============================================================================

# A column's registers lie behind a tree of the depth that its own sinks
# need, and a tile's behind the tile's insertion, so taps that the trunk
# reaches at nearly the same time still differ by up to 280 ps at the
# registers. Each tap's arrival is the mean clock arrival at its registers,
# or the arrival at its tile clock pin plus the tile's mean insertion, and
# the taps are matched to the latest of them. The tiles are left to
# tile_clock.tcl, which weighs their lane hold as well.
#
# The other taps of a stop share one line of clock buffers, each tap joined
# to the line where it comes nearest the latest at the worse corner, latest
# tap first, and then moved by one buffer either way where that brings it
# nearer. Chains of their own for each tap of the scheduler column left
# 250 ps of clock path that two registers of the column did not share, and
# the timer's derates on it took 1,500 more hold buffers, most of them on
# scan paths between the gated and the free registers. A line of small
# delay cells slowed by up to 35 ps at a node as more taps joined it.
set block [ord::get_db_block]
set line_buffer [[ord::get_db] findMaster $::env(FC_CLOCK_BUFFER)]

# Delay cells go onto free sites as the trunk's cells do, by the trunk
# step's procedure, once the tree's buffers hold their sites
source $::env(FC_DIR)/slots.tcl
::slots::init

foreach corner {slow fast} {
  set file [open $::env(FC_TILE_INSERTION_DIR)/xbar_tile_$corner.insertion]
  set ::tap_insertion($corner) [string trim [read $file]]
  close $file
}

proc tap_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# ---- Sinks of each tap ------------------------------------------------------------
# Register clock pins and tile clock pins below a net, through the tree's
# buffers and the clock gates
proc tap_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match $::env(FC_CLOCK_GATE_MASTERS) [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Up to 64 pins spread over the tap's sinks
proc tap_sample {names} {
  set step [expr {max(1, [llength $names] / 64)}]
  set sample {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend sample [string map [list "\\" ""] [lindex $names $index]]
  }
  return $sample
}

proc tap_arrival {tap corner} {
  set times {}
  foreach name [dict get $::tap_pins $tap] {
    set time [tap_pin_arrival [get_pins $name] $corner]
    if {$time eq ""} {
      sta::network_changed
      estimate_parasitics -placement
      set time [tap_pin_arrival [get_pins $name] $corner]
    }
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock taps: no arrival below $tap at the $corner corner"
  }
  set mean [expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}]
  if {[dict get $::tap_is_tile $tap]} {
    set mean [expr {$mean + $::tap_insertion($corner)}]
  }
  return $mean
}

set ::tap_pins    [dict create]
set ::tap_all     [dict create]
set ::tap_is_tile [dict create]
foreach inst [$block getInsts] {
  if {![string match clk_tap_*_buffer [$inst getName]]} {
    continue
  }
  set tap [$inst getName]
  set names [tap_sinks [[$inst findITerm Y] getNet]]
  dict set ::tap_pins $tap [tap_sample $names]
  dict set ::tap_all $tap $names
  set tile [expr {[llength $names] == 1 && [[[$block findInst [lindex [split [lindex $names 0] /] 0]] getMaster] isBlock]}]
  dict set ::tap_is_tile $tap $tile
}

# ---- Matching ---------------------------------------------------------------------
proc tap_offsets {tap} {
  return [lmap corner {slow fast} {expr {[tap_arrival $tap $corner] - $::tap_target($corner)}}]
}

proc tap_distance {tap} {
  return [tcl::mathfunc::max {*}[lmap offset [tap_offsets $tap] {expr {abs($offset)}}]]
}

estimate_parasitics -placement
foreach corner {slow fast} {
  set ::tap_target($corner) [tcl::mathfunc::max {*}[lmap tap [dict keys $::tap_pins] {tap_arrival $tap $corner}]]
}
puts [format "clock taps: latest arrival %.1f ps slow, %.1f ps fast" $::tap_target(slow) $::tap_target(fast)]
foreach tap [lsort [dict keys $::tap_pins]] {
  puts [format "clock taps: %s at %.1f ps slow, %.1f ps fast" $tap [tap_arrival $tap slow] [tap_arrival $tap fast]]
}

# Taps of each stop, latest first. The stop with the most registers is
# matched first, to the latest tap, and the others to the mean arrival at
# the registers of the taps matched before them, since the port budgets and
# the tiles count from the mean.
set lines [dict create]
foreach tap [lsort [dict keys $::tap_pins]] {
  if {[dict get $::tap_is_tile $tap]} {
    puts [format "clock taps: %s at %+.1f ps slow, %+.1f ps fast, left to the tile clock step" $tap {*}[tap_offsets $tap]]
    continue
  }
  set stop [[[[$block findInst $tap] findITerm A] getNet] getName]
  dict lappend lines $stop [list $tap [tap_arrival $tap slow]]
}
set sizes [lmap {stop entries} $lines {
  list $stop [tcl::mathop::+ 0 {*}[lmap entry $entries {llength [dict get $::tap_all [lindex $entry 0]]}]]
}]

proc tap_move {input net} {
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

set added 0
set matched {}
foreach size [lsort -integer -decreasing -index 1 $sizes] {
  set stop [lindex $size 0]
  set entries [dict get $lines $stop]
  set node [$block findNet $stop]
  set depth 0
  set next [dict create]
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    set tap [lindex $entry 0]
    set start [tap_offsets $tap]
    set tap_buffer [$block findInst $tap]
    set tap_input [$tap_buffer findITerm A]
    $tap_buffer setDoNotTouch 0
    tap_move $tap_input $node
    set worst [tap_distance $tap]
    while {$depth < 24} {
      set fresh 0
      if {[dict exists $next [$node getName]]} {
        set out [$block findNet [dict get $next [$node getName]]]
      } else {
        # A net that bears its driver's name loses its wires in sign-off's
        # timer, which reads the SPEF's nodes of that net as the cell's pins
        lassign [$tap_input getAvgXY] found x y
        set cell [odb::dbInst_create $block $line_buffer clk_tap_line_[incr added]]
        set out  [odb::dbNet_create $block clk_tap_line_${added}_out]
        $out setSigType CLOCK
        [$cell findITerm A] connect $node
        [$cell findITerm Y] connect $out
        place_trunk_cell $cell $x $y
        set fresh 1
      }
      tap_move $tap_input $out
      set trial [tap_distance $tap]
      if {$trial >= $worst} {
        tap_move $tap_input $node
        if {$fresh} {
          $cell setDoNotTouch 0
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
          incr added -1
          estimate_parasitics -placement
        }
        break
      }
      dict set next [$node getName] [$out getName]
      set node $out
      set worst $trial
      incr depth
    }
    $tap_buffer setDoNotTouch 1
    puts [format "clock taps: %s from %+.1f/%+.1f to %+.1f/%+.1f ps (slow/fast) behind %d buffers" \
      $tap {*}$start {*}[tap_offsets $tap] $depth]
  }

  # Later taps load the nodes of earlier ones, so each tap is tried once more
  # one node either way
  set nodes [list [$block findNet $stop]]
  while {[dict exists $next [[lindex $nodes end] getName]]} {
    lappend nodes [$block findNet [dict get $next [[lindex $nodes end] getName]]]
  }
  foreach entry $entries {
    set tap [lindex $entry 0]
    set tap_buffer [$block findInst $tap]
    set tap_input [$tap_buffer findITerm A]
    $tap_buffer setDoNotTouch 0
    set here [lsearch -exact [lmap net $nodes {$net getName}] [[$tap_input getNet] getName]]
    set worst [tap_distance $tap]
    foreach index [list [expr {$here - 1}] [expr {$here + 1}]] {
      if {$index < 0 || $index >= [llength $nodes]} {
        continue
      }
      tap_move $tap_input [lindex $nodes $index]
      set trial [tap_distance $tap]
      if {$trial < $worst} {
        set worst $trial
        set here $index
      }
    }
    tap_move $tap_input [lindex $nodes $here]
    $tap_buffer setDoNotTouch 1
    puts [format "clock taps: %s at %+.1f/%+.1f ps (slow/fast) behind %d buffers" $tap {*}[tap_offsets $tap] $here]
  }
  lappend matched {*}[lmap entry $entries {lindex $entry 0}]
  foreach corner {slow fast} {
    set weighted 0.0
    set count 0
    foreach tap $matched {
      set weight [llength [dict get $::tap_all $tap]]
      set weighted [expr {$weighted + $weight * [tap_arrival $tap $corner]}]
      incr count $weight
    }
    set ::tap_target($corner) [expr {$weighted / $count}]
  }
}
puts "clock taps: $added buffers in the lines"
