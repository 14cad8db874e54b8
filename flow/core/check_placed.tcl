# =============================================================================
# check_placed.tcl   Constraint, macro, supply and chain-end checks after placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block    [ord::get_db_block]
set mode     $::env(FC_MODE)
set failures {}

# ---- Constraints that match nothing ------------------------------------------------
# The project's own SDC is read in the sign-off mode, not the flow's copy,
# which drops any command whose objects were not found. Each object query that
# comes back empty without -quiet is a constraint that matches nothing.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list @ $command] {
    set objects [::unchecked_@ {*}$args]
    if {[llength $objects] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $objects
  }]
}
set ::env(XBAR_MODE) $mode
read_sdc $::env(FC_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---- Unconstrained endpoints -------------------------------------------------------
# The timer lists the endpoints that no clock reaches. Those that the bounds
# on the asynchronous inputs cover (synchronizer inputs and the tiles' reset
# pins) have a path with a finite slack, and only the rest fail.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
set unconstrained {}
foreach {line pin} [regexp -all -inline {\n  (\S+)} $text] {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
  if {$path eq "" || abs([get_property $path slack]) > 1e20} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# The checks below do not depend on the mode, so only the functional session
# makes them.
if {$mode ne "func"} {
  puts "check_placed $mode: [llength $::unmatched] unmatched queries"
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "check_placed $mode: FAIL $failure"
    }
    exit 1
  }
  puts "check_placed $mode: PASS"
  exit 0
}

# ---- Macros --------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros where the floorplan has 8 tiles"
}

# ---- Supplies --------------------------------------------------------------------------
# Every supply pin of a cell or tile must sit on a net of its kind, and the
# switched tiles' power pins on VDD_SW.
set switched $::env(FC_SWITCHED_TILES)
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wrong [expr {$net == "NULL" || [$net getSigType] != [$iterm getSigType]}]
    if {!$wrong && [$iterm getSigType] eq "POWER"} {
      set expected [expr {[$inst getName] in $switched ? "VDD_SW" : "VDD"}]
      set wrong [expr {[$net getName] ne $expected}]
    }
    if {$wrong} {
      if {$open_supply < 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 5} {
  lappend failures "[expr {$open_supply - 5}] more supply pins are not on their supply"
}
foreach net {VDD VSS VDD_SW} {
  if {[$block findNet $net] == "NULL"} {
    lappend failures "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ---- Chain ends ----------------------------------------------------------------------
# The functional modes cut the setup paths from the clk scan inputs and to the
# clk scan outputs. That holds only while every load of a scan input, through
# buffers and inverters, is a tile's own scan input or the scan data pin of a
# flop whose scan enable follows scan_en with its polarity, and while every
# scan output is driven only from a chain's last flop or a tile's scan output.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc loads_through_repeaters {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
      lappend found {*}[loads_through_repeaters $next [expr {$inverted ^ [inverts $inst]}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

proc driver_through_repeaters {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        return [driver_through_repeaters [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return NULL
}

set enable_nets [dict create]
foreach load [loads_through_repeaters [[$block findBTerm scan_en] getNet] 0] {
  lassign $load iterm inverted
  if {[[$iterm getMTerm] getName] eq "SE"} {
    dict set enable_nets [[$iterm getNet] getName] $inverted
  }
}

set chain_inputs 0
set chain_outputs 0
for {set chain 0} {$chain < 39} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  foreach load [loads_through_repeaters [$port getNet] 0] {
    lassign $load iterm
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set tile_chain [expr {4 * [string range [$inst getName] end end] + [string index $pin end-1]}]
      if {![string match {scan_in\[?\]} $pin] || $tile_chain != $chain} {
        lappend failures "scan_in\[$chain\] reaches [$inst getName]/$pin"
      }
    } elseif {$pin eq "SI"} {
      set enable [[$inst findITerm SE] getNet]
      if {$enable == "NULL" || ![dict exists $enable_nets [$enable getName]] \
            || [dict get $enable_nets [$enable getName]]} {
        lappend failures "scan_in\[$chain\] reaches [$inst getName], whose SE does not follow scan_en"
      }
    } else {
      lappend failures "scan_in\[$chain\] reaches [$inst getName]/$pin"
    }
    incr chain_inputs
  }

  # The clamps of planes 6 and 7 sit between their tiles and the ports
  set driver [driver_through_repeaters [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver != "NULL" && [string match u_clamp* [[$driver getInst] getName]]} {
    set driver [driver_through_repeaters [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver == "NULL"} {
    lappend failures "scan_out\[$chain\] has no driver"
    continue
  }
  set inst [$driver getInst]
  set pin  [[$driver getMTerm] getName]
  if {!([[$inst getMaster] isBlock] && [string match scan_out* $pin]) \
        && !([string match SDF* [[$inst getMaster] getName]] && $pin eq "QN")} {
    lappend failures "scan_out\[$chain\] is driven by [$inst getName]/$pin"
  }
  incr chain_outputs
}

# ---- Verdict -----------------------------------------------------------------------------
puts "check_placed $mode: [llength $macros] macros, [llength $::unmatched] unmatched queries,\
  $open_supply supply pins off their supply, $chain_inputs chain inputs and $chain_outputs chain outputs traced"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_placed $mode: FAIL $failure"
  }
  exit 1
}
puts "check_placed $mode: PASS"
