# =============================================================================
# eco_hold.tcl   Last hold and slew misses of the routed top
# =============================================================================

# The repair after global routing judges hold on estimated wires, and the
# routed extraction takes a few ps more from some short paths at the slow
# corner. Each register input still short of the margin at either corner gets
# a delay cell in front of it, where its setup slack allows, and only the
# nets that this touches are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin $::env(FC_HOLD_ECO_MARGIN)
set room   $::env(FC_HOLD_ECO_SETUP_ROOM)
set master [[ord::get_db] findMaster $::env(FC_HOLD_ECO_CELL)]
set report [open $::env(REPORTS_DIR)/eco_hold.rpt w]

# ---- Slew ------------------------------------------------------------------------------
# A buffer or inverter whose load pins come within the margin of their slew
# limit at the slow corner is swapped for one of about twice its drive. Both
# this and the hold endpoints below are read on the routed extraction,
# before the incremental global route replaces it with estimates.
set slew_margin $::env(FC_HOLD_ECO_SLEW_MARGIN)
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set swaps [dict create]
report_check_types -max_slew -scenes slow -max_count 200 -digits 1 > $::env(REPORTS_DIR)/eco_slew_checks.rpt
set file [open $::env(REPORTS_DIR)/eco_slew_checks.rpt]
set checks [read $file]
close $file
foreach line [split $checks "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit slew slack]} {
    continue
  }
  if {$slack >= $slew_margin} {
    continue
  }
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)x([0-9]+f?)(_ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind size suffix]} {
    puts $report [format "%-40s slew %6.1f ps, limit %6.1f ps: left, driver is no buffer" $name $slew $limit]
    continue
  }
  set drive [string trimright $size f]
  set new ""
  foreach candidate $sizes {
    if {[string trimright $candidate f] >= 2 * $drive && [[ord::get_db] findMaster ${kind}x$candidate$suffix] ne "NULL"} {
      set new ${kind}x$candidate$suffix
      break
    }
  }
  if {$new eq "" || [dict exists $swaps [$driver getName]]} {
    continue
  }
  dict set swaps [$driver getName] $new
  puts $report [format "%-40s slew %6.1f ps, limit %6.1f ps: %s becomes %s" $name $slew $limit [$driver getName] $new]
}

# ---- Endpoints short of the margin -----------------------------------------------
# Tile pins and lane ports are left out, because the lane windows are set by
# the delay cells of the ECO stage. Another output port takes its cell in
# front of its port buffer, which stays at the pin.
set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set reach -to
    if {[get_property $pin is_port]} {
      if {[string match lane_* [get_full_name $pin]]} {
        continue
      }
      set port_buffer ""
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set port_buffer [get_cells -of_objects $driver]
      }
      if {$port_buffer eq "" || ![string match BUF* [get_property $port_buffer ref_name]]} {
        continue
      }
      set pin [get_pins -of_objects $port_buffer -filter "direction == input"]
      set reach -through
    }
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow $reach $pin] 0] slack]
      dict set ends $name [list $pin $slack $setup]
    }
  }
}
puts $report "endpoints within $margin ps of a hold miss: [dict size $ends]"

# ---- Edits ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set moved   {}
set touched {}

dict for {name new} $swaps {
  set driver [$block findInst $name]
  replace_cell $name $new
  lappend moved $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
puts $report "drivers resized for slew: [dict size $swaps]"

set added   0
set skipped 0
dict for {name end} $ends {
  lassign $end pin slack setup
  if {$setup eq "" || $setup < $room} {
    puts $report [format "%-80s hold %6.1f ps, setup %s ps: left, no setup room" $name $slack $setup]
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set cells [expr {min(4, max(1, int(ceil(($margin - $slack) / double($::env(FC_HOLD_ECO_STEP))))))}]
  if {$setup < $cells * $room} {
    set cells [expr {max(1, int($setup / $room))}]
  }
  for {set count 0} {$count < $cells} {incr count} {
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell [$master getName] -load_pins [list $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name hold_eco -net_name hold_eco_net
    incr added
  }
  lappend touched [[$iterm getNet] getName]
  puts $report [format "%-80s hold %6.1f ps, setup %6.1f ps: %d delay cells" $name $slack $setup $cells]
}
puts $report "delay cells added: $added, endpoints left for want of setup room: $skipped"

# ---- Placement of the new cells ------------------------------------------------------
# Only the new and resized cells move: every other cell is locked while they
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco* [$inst getName]] \
        && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---- Routing of the touched nets -------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match hold_eco* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"
close $report

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ---- Net names -------------------------------------------------------------------------
# Sign-off's timer reads the SPEF nodes of a net that bears an instance's
# name as that instance's pins and drops the net's wires, which took 35 ps
# of clock path off the scheduler's trunk line. Such a name stops the flow.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "hold eco: [llength $clashes] nets bear the name of an instance: [lrange [lsort $clashes] 0 9]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
