# =============================================================================
# fanout_trees.tcl   Buffer trees by location for the widest nets
# =============================================================================

set block  [ord::get_db_block]
set limit  $::env(FC_TREE_FANOUT)
set wide   $::env(FC_TREE_THRESHOLD)
set master [[ord::get_db] findMaster $::env(FC_TREE_BUFFER)]
if {$master == "NULL"} {
  error "fanout trees: no master $::env(FC_TREE_BUFFER)"
}

# scan_en, test_mode and the synchronized resets reach thousands of pins
# across the scheduler column and the tiles. Repair would buffer them for
# slew along the order of their pins. Here each gets a tree that splits its
# loads by place, so every branch serves one patch of the die.

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# Loads are halved at the median of the longer side until each part is
# small enough for one buffer.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide_x >= $wide_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

proc is_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# ---- Nets ----------------------------------------------------------------------------
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [is_clock $net]} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [place_of $iterm]
    }
  }
  if {$driver != "NULL" && [llength $loads] > $wide} {
    lappend targets [list $net $loads]
  }
}

# ---- Trees ---------------------------------------------------------------------------
# Loads are first sorted by the part of the floorplan that holds them: a
# region, or a tile for a tile pin. Each part gets a tree with one root, and
# the roots are left on the net, where the channel repeaters join them into
# a spine along the row. A buffer whose loads all lie in one region joins it.
proc area_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  if {[$inst getGroup] != "NULL"} {
    return [[$inst getGroup] getName]
  }
  return ""
}

proc buffer_part {part} {
  upvar 1 block block master master made made
  set buffer [odb::dbInst_create $block $master "fanout_tree_[incr made]"]
  set out [odb::dbNet_create $block "fanout_tree_${made}_out"]
  [$buffer findITerm Y] connect $out
  set sum_x 0
  set sum_y 0
  set groups {}
  foreach load $part {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $out
    incr sum_x $x
    incr sum_y $y
    lappend groups [[$iterm getInst] getGroup]
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] != "NULL"} {
    [lindex $groups 0] addInst $buffer
  }
  set count [llength $part]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  return [place_of [$buffer findITerm A]]
}

set made 0
foreach target $targets {
  lassign $target net loads
  set areas [dict create]
  foreach load $loads {
    dict lappend areas [area_of [lindex $load 0]] $load
  }
  set roots {}
  dict for {area members} $areas {
    # Loads outside any region get no single root, only a bounded fanout
    set target_count [expr {$area eq "" ? $limit : 1}]
    while {[llength $members] > $target_count} {
      set members [lmap part [split_loads $members $limit] {buffer_part $part}]
    }
    lappend roots {*}$members
  }
  foreach root $roots {
    lassign $root iterm
    $iterm disconnect
    $iterm connect $net
  }
  puts "fanout trees: [$net getName], [llength $loads] loads in [dict size $areas] parts"
}

global_connect
puts "fanout trees: $made buffers on [llength $targets] nets of more than $wide loads"
