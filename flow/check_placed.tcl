# =============================================================================
# check_placed.tcl   Constraint, macro and supply checks after global placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ---- Constraints that match nothing ------------------------------------------------
# The project's own SDC is read here, not the flow's copy, which drops any
# command whose objects were not found. Each object query that comes back
# empty without -quiet is a constraint that matches nothing.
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
read_sdc $::env(TILE_SDC)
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
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
if {[regexp {(\d+) unconstrained endpoints} $text -> count] && $count > 0} {
  set listed {}
  foreach {line pin} [regexp -all -inline {\n  (\S+)} $text] {
    lappend listed $pin
  }
  lappend failures "$count unconstrained endpoints, such as [lrange $listed 0 4]"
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
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [[$first getBBox] overlaps [$second getBBox]]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ---- Supplies --------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != [$iterm getSigType]} {
      if {$open_supply < 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 5} {
  lappend failures "[expr {$open_supply - 5}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] == "NULL"} {
    lappend failures "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ---- Verdict -----------------------------------------------------------------------------
puts "check_placed: [llength $macros] macros, [llength $::unmatched] unmatched queries,\
  $open_supply open supply pins"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_placed: FAIL $failure"
  }
  exit 1
}
puts "check_placed: PASS"
