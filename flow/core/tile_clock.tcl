# =============================================================================
# tile_clock.tcl   Each tile's registers aligned with the top's
# =============================================================================

# A tile's flops lie one insertion delay behind its clock pin, and the tree
# builder places the pin by the insertion in the tile's timing view. The
# port budgets count from the mean arrival at the top's registers, and the
# clock check holds every register on a port path within 30 ps of that mean
# at each corner, the tiles' lane registers among them. A tile whose
# registers come late also misses hold on its lane inputs, one whose
# registers come early on its lane outputs. The builder leaves the eight pins
# up to 100 ps either way. Each pin is therefore moved one step at a time,
# for as long as that raises the worst of its lane input and output hold
# slacks and of its alignment margins at either corner: up the tree onto a
# nearby net, or onto a feed of its own from the root, or down behind one
# more delay cell. The alignment margin is the window less the distance of
# the tile's mean register arrival (pin arrival and the tile's own mean
# insertion) from the top's mean.
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster $::env(FC_CLOCK_DELAY)]

# New cells go straight onto free sites and stay there, so that the delay
# measured here is the delay that legalizing leaves.
source $::env(FC_DIR)/slots.tcl
::slots::init
set core [$block getCoreArea]
set ::tile_clock_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Repair would otherwise take the delay cells out again as needless buffers
proc place_fixed {inst x y} {
  lassign [::slots::take [[$inst getMaster] getWidth] [expr {round($x)}] [expr {round($y)}] $::tile_clock_box] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# The port delays count from the register nearest the mean arrival. Moves
# onto the tree load it and shift that arrival, so the constraints are read
# again whenever another register comes nearest.
set ::tile_clock_reference [at_mean_arrival clk]

# Mean insertion inside the tile at each corner, written with its views
foreach corner {slow fast} {
  set file [open $::env(FC_TILE_INSERTION_DIR)/xbar_tile_$corner.insertion]
  set ::tile_insertion($corner) [string trim [read $file]]
  close $file
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "tile clock: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# The top's mean moves little with one pin, so it is read once a tile
proc top_means {} {
  foreach corner {slow fast} {
    set ::tile_clock_mean($corner) [mean_clock_arrival clk $corner]
  }
}

# Lane hold slacks in, out at slow, then at fast, then the alignment margins
# at slow and fast. The tile's offsets from the mean go to ::tile_offset.
proc lane_hold {tile} {
  set reference [at_mean_arrival clk]
  if {$reference ne $::tile_clock_reference} {
    read_sdc $::env(FC_SDC)
    set ::tile_clock_reference $reference
  }
  set index [string range $tile end end]
  set inputs  [get_pins $tile/lane_in*]
  set outputs [get_ports lane_out_*_p${index}*]
  set slacks {}
  foreach corner {slow fast} {
    foreach ends [list $inputs $outputs] {
      set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $ends] 0]
      lappend slacks [get_property $path slack]
    }
  }
  foreach corner {slow fast} {
    set arrival [clock_arrival [get_pins $tile/clk] $corner]
    set ::tile_offset($corner) [expr {$arrival + $::tile_insertion($corner) - $::tile_clock_mean($corner)}]
    lappend slacks [expr {$::env(FC_TILE_CLOCK_WINDOW) - abs($::tile_offset($corner))}]
  }
  return $slacks
}

# A tile needs an earlier clock where an input hold slack or a late offset
# binds, and a later one otherwise
proc needs_earlier {slacks} {
  lassign $slacks in_slow out_slow in_fast out_fast align_slow align_fast
  set worst [tcl::mathfunc::min {*}$slacks]
  if {$worst == $in_slow || $worst == $in_fast} {
    return 1
  }
  if {$worst == $align_slow} {
    return [expr {$::tile_offset(slow) > 0}]
  }
  if {$worst == $align_fast} {
    return [expr {$::tile_offset(fast) > 0}]
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

# The net one buffer, or one pair of inverters, nearer the root
proc upstream {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    return NULL
  }
  set input [[$inst findITerm A] getNet]
  if {[is_buffer $inst]} {
    return $input
  }
  if {[is_inverter $inst]} {
    set before [driver_of $input]
    if {$before != "NULL" && [is_inverter [$before getInst]]} {
      return [[[$before getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# Nets of the tree that carry the clock ungated, with their polarity from the
# root, and where their drivers stand
set ::tile_clock_nets [dict create]
set pending [list [list [$block findNet clk_root] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  set driver [driver_of $net]
  dict set ::tile_clock_nets [$net getName] [list $polarity {*}[lrange [$driver getAvgXY] 1 end]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || !([is_buffer $inst] || [is_inverter $inst])} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next != "NULL" && ![dict exists $::tile_clock_nets [$next getName]]} {
      lappend pending [list $next [expr {$polarity ^ [is_inverter $inst]}]]
    }
  }
}

# Ungated nets of the pin's polarity whose driver lies within reach of it,
# nearest first
proc polarity_of {net} {
  set inverted 0
  while {![dict exists $::tile_clock_nets [$net getName]]} {
    set inst [[driver_of $net] getInst]
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[lindex [dict get $::tile_clock_nets [$net getName]] 0] ^ $inverted}]
}

# A delay cell slows everything it drives by the load it is given, so a net
# that one drives takes no other load. Leaves moved onto the delay cells in
# front of a trunk tap pulled every other leaf of that tap up to 100 ps late.
proc weak_driver {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(FC_CLOCK_DELAY)}]
}

proc nearby {net x y reach} {
  set own [polarity_of $net]
  set found {}
  dict for {name place} $::tile_clock_nets {
    lassign $place polarity dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$name ne [$net getName] && $polarity == $own && $distance <= $reach
        && ![weak_driver [[ord::get_db_block] findNet $name]]} {
      lappend found [list $name $distance]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

set reach  [expr {round($::env(FC_TILE_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
set span   [expr {round($::env(FC_REPEATER_SPAN) * [$block getDbUnitsPerMicron])}]
set buffer [[ord::get_db] findMaster $::env(FC_CLOCK_BUFFER)]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tile  [$inst getName]
  set pin   [$inst findITerm clk]
  set side  [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set cell_x [expr {$pin_x + $side * 2000}]
  top_means
  set slacks [lane_hold $tile]
  set worst  [tcl::mathfunc::min {*}$slacks]
  set start  $worst
  set moves  {}

  for {set step 0} {$step < 16} {incr step} {
    set net [$pin getNet]
    if {[needs_earlier $slacks]} {
      # Earlier: onto whichever nearby ungated net of the same polarity does
      # best, the one upstream of the pin's driver among them
      set candidates [nearby $net $pin_x $pin_y $reach]
      set earlier [upstream $net]
      if {$earlier != "NULL" && [dict exists $::tile_clock_nets [$earlier getName]]} {
        set candidates [linsert $candidates 0 [$earlier getName]]
      }
      set choice NULL
      set choice_worst $worst
      foreach name [lrange $candidates 0 $::env(FC_TILE_CLOCK_TRIALS)] {
        $pin disconnect
        $pin connect [$block findNet $name]
        estimate_parasitics -placement
        set candidate_worst [tcl::mathfunc::min {*}[lane_hold $tile]]
        if {$candidate_worst > $choice_worst} {
          set choice $name
          set choice_worst $candidate_worst
        }
      }
      $pin disconnect
      if {$choice != "NULL"} {
        set move [list up $net]
        $pin connect [$block findNet $choice]
      } elseif {![info exists fed($tile)]} {
        # No part of the tree nearby is early enough: a feed of its own from
        # the root, one buffer every span along the row
        set fed($tile) 1
        set move [list feed $net]
        set root_driver [driver_of [$block findNet clk_root]]
        lassign [$root_driver getAvgXY] found x y
        set feed [$block findNet clk_root]
        set stops [expr {max(1, int(ceil(abs($pin_x - $x) / double($span))))}]
        for {set stop 1} {$stop <= $stops} {incr stop} {
          set cell [odb::dbInst_create $block $buffer ${tile}_clock_feed_buffer_$stop]
          set out  [odb::dbNet_create $block ${tile}_clock_feed_$stop]
          $out setSigType CLOCK
          [$cell findITerm A] connect $feed
          [$cell findITerm Y] connect $out
          place_fixed $cell [expr {$x + ($cell_x - $x) * $stop / $stops}] $pin_y
          lappend move $cell $out
          set feed $out
        }
        $pin connect $feed

        # The feed comes early on purpose, so delay cells go in behind it
        # before it is judged
        estimate_parasitics -placement
        set fed_worst [tcl::mathfunc::min {*}[lane_hold $tile]]
        while {1} {
          set cell [odb::dbInst_create $block $delay ${tile}_clock_delay_cell_[incr added]]
          set out  [odb::dbNet_create $block ${tile}_clock_delay_$added]
          $out setSigType CLOCK
          [$cell findITerm A] connect [$pin getNet]
          [$cell findITerm Y] connect $out
          $pin disconnect
          $pin connect $out
          place_fixed $cell $cell_x $pin_y
          estimate_parasitics -placement
          set trial_worst [tcl::mathfunc::min {*}[lane_hold $tile]]
          if {$trial_worst <= $fed_worst} {
            $pin disconnect
            $pin connect [[$cell findITerm A] getNet]
            $cell setDoNotTouch 0
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $out
            break
          }
          lappend move $cell $out
          set fed_worst $trial_worst
        }
      } else {
        $pin connect $net
        estimate_parasitics -placement
        break
      }
    } else {
      set cell [odb::dbInst_create $block $delay ${tile}_clock_delay_cell_[incr added]]
      set out  [odb::dbNet_create $block ${tile}_clock_delay_$added]
      $out setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $out
      $pin disconnect
      $pin connect $out
      place_fixed $cell $cell_x $pin_y
      set move [list down $net $cell $out]
    }
    estimate_parasitics -placement
    set trial [lane_hold $tile]
    set trial_worst [tcl::mathfunc::min {*}$trial]
    if {$trial_worst <= $worst} {
      $pin disconnect
      $pin connect [lindex $move 1]
      if {[lindex $move 0] in {down feed}} {
        foreach {cell out} [lrange $move 2 end] {
          $cell setDoNotTouch 0
        }
        foreach {cell out} [lrange $move 2 end] {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
        }
      }
      estimate_parasitics -placement
      break
    }
    lappend moves [lindex $move 0]
    set slacks $trial
    set worst  $trial_worst
  }

  lane_hold $tile
  puts [format "tile clock: %s %s, worst margin %.1f to %.1f ps (hold slow in %.1f out %.1f, fast in %.1f out %.1f; offset slow %+.1f fast %+.1f)" \
    $tile [expr {[llength $moves] ? [join $moves] : "unchanged"}] $start $worst {*}[lrange $slacks 0 3] \
    $::tile_offset(slow) $::tile_offset(fast)]
}

# Buffers of the tree that the moves left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out != "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "tile clock: $added delay cells, $removed idle tree buffers removed"
estimate_parasitics -placement
