# =============================================================================
# eco.tcl   Tile clock pins and setup, from the routed extraction
# =============================================================================

# The tile clock pins were centred on placement estimates of the clock wires,
# and the routed ones move each pin by up to 30 ps. Hold buffers put in
# against those estimates can also stand on paths that now miss setup. Both
# are judged here on the extraction of the routed top, at each corner, and
# the top is then routed again from these edits.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FC_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(FC_ECO_SOURCE)/6_final.spef
proc parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_propagated_clock [all_clocks]
parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
parasitics $spef

set block  [ord::get_db_block]
set margin $::env(FC_ECO_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# ---- Cell delays ------------------------------------------------------------------
proc arc_delay {inst corner} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $inst/A] -to [get_pins $inst/Y] -scene $corner -digits 2
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
  set values [lmap {match value} $delays {set value}]
  if {[llength $values] == 0} {
    error "no delay found for $inst at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ---- Lane hold of each tile -------------------------------------------------------
proc lane_hold {tile} {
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
  return $slacks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Delay cells in front of a tile's clock pin, nearest first
proc delay_chain {pin} {
  set chain {}
  set net [$pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match *_clock_delay_cell_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# ---- Hold buffers on paths short of the setup goal ---------------------------------
# The pass-through registers sit early on the tree at the slow corner and
# late at the fast one, so hold repair at the fast corner can take a pass
# input below the setup goal at the slow one.
# A hold buffer comes out where the endpoint keeps the margin at both corners
# without it. It is judged ahead of the tile clock edits, which leave the
# timer without parasitics on their nets. Only buffers in a chain of single loads in front of one data pin
# are taken, so that no other endpoint loses delay.
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
}

set removed {}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(FC_ECO_SETUP_GOAL)]
set unchecked 0
foreach path_end $ends {
  set endpoint [get_property $path_end endpoint]
  # An endpoint with no hold check, such as an output without a minimum
  # delay, has no hold buffer in front of it to take off.
  set min_slow [lindex [find_timing_paths -path_delay min -scenes slow -to $endpoint] 0]
  set min_fast [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
  if {$min_slow eq "" || $min_fast eq ""} {
    incr unchecked
    continue
  }
  set hold_slow [get_property $min_slow slack]
  set hold_fast [get_property $min_fast slack]
  set candidates {}
  set points [lrange [lreverse [get_property $path_end points]] 1 end]
  foreach point $points {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {![regexp {^hold\d+$} $name]} {
      break
    }
    if {[lsearch $candidates $name] < 0} {
      lappend candidates $name
    }
  }
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [lsearch $removed $name] >= 0 || ![single_load $inst]} {
      break
    }
    set cost_slow [arc_delay $name slow]
    set cost_fast [arc_delay $name fast]
    if {$hold_slow - $cost_slow < $margin || $hold_fast - $cost_fast < $margin} {
      break
    }
    set hold_slow [expr {$hold_slow - $cost_slow}]
    set hold_fast [expr {$hold_fast - $cost_fast}]
    lappend removed $name
  }
}
puts $report "setup misses at the slow corner: [llength $ends], $unchecked of them with no hold check"
puts $report "hold buffers taken off setup paths: [llength $removed]"
if {[llength $removed] > 0} {
  remove_buffers [get_cells $removed]
}

# ---- Moves of each tile clock pin ---------------------------------------------------
# A move takes delay cells out from the pin end of the chain, or puts new
# ones in, each worth the delay of a cell that drives a tile pin today. The
# move that leaves the best of the worst lane hold slack is taken, and the
# smaller move where two lie within a picosecond.
set tiles [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set step_slow {}
set step_fast {}
foreach tile $tiles {
  set chain [delay_chain [[$block findInst $tile] findITerm clk]]
  if {[llength $chain] > 0} {
    lappend step_slow [arc_delay [[lindex $chain 0] getName] slow]
    lappend step_fast [arc_delay [[lindex $chain 0] getName] fast]
  }
}
set step_slow [expr {[tcl::mathop::+ {*}$step_slow] / [llength $step_slow]}]
set step_fast [expr {[tcl::mathop::+ {*}$step_fast] / [llength $step_fast]}]
puts $report [format "delay cell at a tile pin: %.1f ps slow, %.1f ps fast" $step_slow $step_fast]

source $::env(FC_DIR)/slots.tcl
remove_fillers
::slots::init
set core [$block getCoreArea]
set box  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set delay_master [[ord::get_db] findMaster $::env(FC_CLOCK_DELAY)]
set added 0
set plan {}

foreach tile $tiles {
  set pin   [[$block findInst $tile] findITerm clk]
  set chain [delay_chain $pin]
  lassign [lane_hold $tile] in_slow out_slow in_fast out_fast
  set delays {}
  foreach cell $chain {
    lappend delays [list [arc_delay [$cell getName] slow] [arc_delay [$cell getName] fast]]
  }

  # Steps beyond the chain move the pin above the tree buffers that drive the
  # chain's top, up to two, for a tile whose chain is too short to come early
  # enough
  set net [expr {[llength $chain] ? [[[lindex $chain end] findITerm A] getNet] : [$pin getNet]}]
  set aboves {}
  for {set level 0} {$level < 2} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend aboves $net
    lappend delays [list [arc_delay [[$driver getInst] getName] slow] \
                         [arc_delay [[$driver getInst] getName] fast]]
  }
  set lowest [expr {-[llength $delays]}]

  set best_move 0
  set best_worst [expr {min($in_slow, $out_slow, $in_fast, $out_fast)}]
  set start_worst $best_worst
  for {set move $lowest} {$move <= 2} {incr move} {
    if {$move == 0} {
      continue
    }
    if {$move < 0} {
      set shift_slow 0.0
      set shift_fast 0.0
      foreach pair [lrange $delays 0 [expr {-$move - 1}]] {
        set shift_slow [expr {$shift_slow - [lindex $pair 0]}]
        set shift_fast [expr {$shift_fast - [lindex $pair 1]}]
      }
    } else {
      set shift_slow [expr {$move * $step_slow}]
      set shift_fast [expr {$move * $step_fast}]
    }
    set worst [expr {min($in_slow - $shift_slow, $out_slow + $shift_slow, \
                         $in_fast - $shift_fast, $out_fast + $shift_fast)}]
    if {$worst > $best_worst + 1.0} {
      set best_move  $move
      set best_worst $worst
    }
  }
  puts $report [format "%s: lane hold slow in %.1f out %.1f, fast in %.1f out %.1f; %d delay cells; move %+d, worst %.1f to %.1f ps (predicted)" \
    $tile $in_slow $out_slow $in_fast $out_fast [llength $chain] $best_move $start_worst $best_worst]
  dict set plan $tile [list $best_move $aboves]
}

# Edits only after every tile is judged, since each one changes the tree's
# load and timing is not read again until the top is extracted anew.
dict for {tile entry} $plan {
  lassign $entry move aboves
  set pin [[$block findInst $tile] findITerm clk]
  set chain [delay_chain $pin]
  if {$move < -[llength $chain]} {
    set above [lindex $aboves [expr {-$move - [llength $chain] - 1}]]
    $pin disconnect
    foreach cell $chain {
      $cell setDoNotTouch 0
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    $pin connect $above
    set move 0
  }
  if {$move < 0} {
    foreach cell [lrange $chain 0 [expr {-$move - 1}]] {
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      $pin disconnect
      $pin connect $input
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  for {set count 0} {$count < $move} {incr count} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set side [expr {[[$block findInst $tile] getOrient] eq "MY" ? 1 : -1}]
    set cell [odb::dbInst_create $block $delay_master ${tile}_clock_delay_cell_eco_[incr added]]
    set out  [odb::dbNet_create $block ${tile}_clock_delay_eco_$added]
    $out setSigType CLOCK
    [$cell findITerm A] connect [$pin getNet]
    [$cell findITerm Y] connect $out
    $pin disconnect
    $pin connect $out
    lassign [::slots::take [$delay_master getWidth] [expr {$pin_x + $side * 2000}] $pin_y $box] x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
  }
}

# ---- Routing taken off for the new route -------------------------------------------
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts $report "wires taken off: $cleared nets"
close $report

write_db $::env(RESULTS_DIR)/4_cts.odb
