# =============================================================================
# clamp_tree.tcl   Isolation buffer tree into the clamp region
# =============================================================================

set block [ord::get_db_block]
set group [lindex [[$block findRegion clamp] getGroups] 0]

# Repair splits and buffers the inverter's net after the regions are made,
# and new cells join no group. The tree is every buffer and inverter that
# drives a clamp input, directly or through others, leaving out the chain of
# repeaters from the pin down to the isolation inverter. All of it joins the
# clamp region.
set inverter NULL
foreach inst [$block getInsts] {
  if {[string match $::env(FC_ISO_INVERTER) [$inst getName]]} {
    set inverter $inst
  }
}
if {$inverter == "NULL"} {
  error "clamp tree: no instance matches $::env(FC_ISO_INVERTER)"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# ---- Repeaters from the pin -------------------------------------------------------------
set upstream [dict create]
set driver [driver_of [[$inverter findITerm A] getNet]]
while {$driver != "NULL" && [is_repeater $driver]} {
  dict set upstream [$driver getName] 1
  set driver [driver_of [[$driver findITerm A] getNet]]
}

# ---- Tree below it ---------------------------------------------------------------------
set seen [dict create]
set pending {}
set clamps 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp\d} [$inst getName]] && [string match AND* [[$inst getMaster] getName]]} {
    incr clamps
    lappend pending [driver_of [[$inst findITerm B] getNet]]
  }
}
set added 0
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$inst == "NULL" || ![is_repeater $inst] || [dict exists $seen [$inst getName]] \
      || [dict exists $upstream [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  if {[$inst getGroup] == "NULL"} {
    $group addInst $inst
    incr added
  }
  lappend pending [driver_of [[$inst findITerm A] getNet]]
}
puts "clamp tree: [dict size $seen] buffers and inverters above $clamps clamps,\
  $added of them joined the clamp region, [dict size $upstream] repeaters from the pin left free"
