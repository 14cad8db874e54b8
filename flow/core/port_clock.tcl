# =============================================================================
# port_clock.tcl   Top port registers aligned with the mean arrival
# =============================================================================

# The clock check holds every register on a port path within 30 ps of the
# mean arrival at each corner. The tree builder keeps about 90 ps of its skew
# limit back: the pass-through's second stage at the far east end came 30 ps
# early at the slow corner in one layout and 175 ps late in another, and the
# held error counters behind their clock gate, one of which ends a scan
# chain, 60 ps late. Each leaf net of the tree whose port registers lie more
# than the window from the mean is moved, one step at a time and for as long
# as that brings them nearer the mean at the worse corner. An early one gets
# one more clock buffer between its driver and its loads, a late one has its
# driving buffer moved onto an earlier net. Sourced after tile_clock.tcl,
# whose procedures it uses.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(FC_CLOCK_BUFFER)]
set window $::env(FC_TILE_CLOCK_WINDOW)

# ---- Port registers -------------------------------------------------------------
# The lanes end in the tiles and the ring is on its own clock, so the top's
# own port registers are those of the requests, grants, pass-through and scan.
# The walk follows the netlist from each port through combinational cells up
# to the first flops, which are the kit's DFF and scan flop masters.
proc is_flop {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

proc port_flops {block patterns direction} {
  set found [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
        break
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[is_flop $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[is_flop $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![$other isClocked]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set flops [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  dict set flops [get_full_name [$pin instance]] $pin
}
set registers {}
foreach name [concat [port_flops $block {req_valid* req_dest* pt_in* scan_in*} in] \
                     [port_flops $block {req_ready gnt_* pt_out* scan_out*} out]] {
  # The database escapes the brackets in a name, the timer does not
  set name [string map [list "\\" ""] $name]
  if {[dict exists $flops $name]} {
    lappend registers $name
  }
}
set registers [lsort -unique $registers]

# Leaf nets that reach them from the clk tree
set leaves [dict create]
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict lappend leaves [[$iterm getNet] getName] [list $iterm [$inst getName]]
  }
}
puts "port clock: [llength $registers] port registers on [dict size $leaves] leaf nets"

# The timer's pins are looked up again each time, since its objects from
# before an edit of the netlist no longer answer. A move can leave the timer
# without arrivals on other branches of the tree until it rebuilds its
# graph, so a missing arrival has the graph rebuilt once before it counts.
proc load_arrival {load corner} {
  set pin "[lindex $load 1]/CLK"
  if {[catch {clock_arrival [get_pins $pin] $corner} time]} {
    sta::network_changed
    estimate_parasitics -placement
    if {[catch {clock_arrival [get_pins $pin] $corner} time]} {
      puts "port clock: $time"
      return 1e6
    }
  }
  return $time
}

proc leaf_offset {loads} {
  foreach corner {slow fast} {
    set total 0.0
    foreach load $loads {
      set total [expr {$total + [load_arrival $load $corner]}]
    }
    set offset($corner) [expr {$total / [llength $loads] - $::tile_clock_mean($corner)}]
  }
  return [list $offset(slow) $offset(fast)]
}

# Late registers: the buffer that drives the leaf moves onto an earlier net,
# the net one buffer up its own branch or, on the ungated tree, a net of the
# same polarity nearby, as the tile clock pins do. Behind a clock gate it can
# only skip a level of its own branch. The gates themselves stay, because the
# timer lost the arrivals on other branches once a gate had moved.
# Nets below a cell, which a move must never reach, or the tree would loop
proc nets_below {inst} {
  set found [dict create]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $found
}

proc move_up {block net_name loads worst} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return $worst
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return $worst
  }
  set mover [[$driver getInst] findITerm A]
  set below [nets_below [$driver getInst]]
  set reach [expr {round($::env(FC_TILE_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
  for {set step 0} {$step < 3} {incr step} {
    set current [$mover getNet]
    set candidates {}
    if {[dict exists $::tile_clock_nets [$current getName]]} {
      lassign [$mover getAvgXY] found x y
      set candidates [nearby $current $x $y $reach]
    }
    set earlier [upstream $current]
    if {$earlier ne "NULL"} {
      set candidates [linsert $candidates 0 [$earlier getName]]
    }
    set candidates [lmap name $candidates {
      set net [$block findNet $name]
      expr {[dict exists $below $name] || $net eq "NULL" || [weak_driver $net] ? [continue] : $name}
    }]
    set choice NULL
    set choice_worst $worst
    foreach name [lrange $candidates 0 $::env(FC_TILE_CLOCK_TRIALS)] {
      $mover disconnect
      $mover connect [$block findNet $name]
      estimate_parasitics -placement
      set trial [tcl::mathfunc::max {*}[lmap value [leaf_offset $loads] {expr {abs($value)}}]]
      if {$trial < $choice_worst} {
        set choice $name
        set choice_worst $trial
      }
    }
    $mover disconnect
    if {$choice eq "NULL"} {
      $mover connect $current
      estimate_parasitics -placement
      break
    }
    $mover connect [$block findNet $choice]
    estimate_parasitics -placement
    puts "port clock: [[$mover getInst] getName] moved from [$current getName] to $choice"
    set worst $choice_worst
  }
  return $worst
}

# ---- Alignment -------------------------------------------------------------------------
top_means
set added 0
# Early leaves first, since a moved clock gate costs the timer a rebuild
set late {}
dict for {net_name loads} $leaves {
  set offsets [leaf_offset $loads]
  set start [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
  if {$start <= $window} {
    continue
  }
  set worst $start
  if {[lindex $offsets 0] + [lindex $offsets 1] > 0} {
    lappend late $net_name $loads
    continue
  }
  for {set step 0} {$step < 3} {incr step} {
    set net    [$block findNet $net_name]
    set driver [driver_of $net]
    lassign [$driver getAvgXY] found x y
    set cell [odb::dbInst_create $block $buffer port_clock_buffer_[incr added]]
    set out  [odb::dbNet_create $block port_clock_[set added]]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    place_fixed $cell $x $y
    estimate_parasitics -placement

    set trial [leaf_offset $loads]
    set trial_worst [tcl::mathfunc::max {*}[lmap value $trial {expr {abs($value)}}]]
    if {$trial_worst >= $worst} {
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      incr added -1
      estimate_parasitics -placement
      break
    }
    set worst $trial_worst
    set net_name [$out getName]
  }
  puts [format "port clock: %s and %d more, worst offset %.1f to %.1f ps" \
    [[[lindex $loads 0 0] getInst] getName] [expr {[llength $loads] - 1}] $start $worst]
}
foreach {net_name loads} $late {
  set offsets [leaf_offset $loads]
  set start [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
  set worst [move_up $block $net_name $loads $start]
  puts [format "port clock: %s and %d more, worst offset %.1f to %.1f ps, moved up" \
    [[[lindex $loads 0 0] getInst] getName] [expr {[llength $loads] - 1}] $start $worst]
}
puts "port clock: $added clock buffers added"
