# =============================================================================
# eco_hold.tcl   Last hold misses of the routed top, by delay cells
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

# ---- Endpoints short of the margin -----------------------------------------------
# Tile pins and ports are left out: the lane windows are set by the delay
# cells of the ECO stage, and the ports by their budgets.
set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack]
    }
  }
}
puts $report "endpoints within $margin ps of a hold miss: [dict size $ends]"

# ---- Delay cells -------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set added   0
set skipped 0
set touched {}
dict for {name end} $ends {
  lassign $end pin slack
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
  if {$setup eq "" || $setup < $room} {
    puts $report [format "%-80s hold %6.1f ps, setup %s ps: left, no setup room" $name $slack $setup]
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [$master getName] -load_pins [list $pin] \
              -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
              -buffer_name hold_eco -net_name hold_eco_net]
  lappend touched [$net getName]
  puts $report [format "%-80s hold %6.1f ps, setup %6.1f ps: delay cell" $name $slack $setup]
  incr added
}
puts $report "delay cells added: $added, endpoints left for want of setup room: $skipped"

# ---- Placement of the new cells ------------------------------------------------------
# Only the new cells move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco* [$inst getName]]} {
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
write_db $::env(RESULTS_DIR)/5_route.odb
