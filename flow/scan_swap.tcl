# =============================================================================
# scan_swap.tcl   Replace functional flops with the kit's scan flops
# =============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ---- Settings ----------------------------------------------------------------
# TILE_SCAN_MAP pairs master stems (DFFHQNx1:SDFHx1). TILE_SCAN_KEEP holds
# instance patterns that stay unscanned, TILE_FLOP_MASTERS what counts as a
# flop.
array set twin_of {}
foreach pair $::env(TILE_SCAN_MAP) {
  lassign [split $pair :] plain scan
  set twin_of($plain) $scan
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---- Candidates ------------------------------------------------------------------
set swaps {}
set kept {}
set orphans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![matches_any $master $::env(TILE_FLOP_MASTERS)]} {
    continue
  }
  if {[matches_any [$inst getName] $::env(TILE_SCAN_KEEP)]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^(.*?)(_ASAP7_\w+)$} $master -> stem flavour] || ![info exists twin_of($stem)]} {
    lappend orphans "[$inst getName] ($master)"
    continue
  }
  lappend swaps [list $inst $twin_of($stem)$flavour]
}
if {[llength $orphans] > 0} {
  error "scan: [llength $orphans] flops have no scan twin, such as [lindex $orphans 0]"
}

# ---- Swap ------------------------------------------------------------------------
# The scan flop has extra pins, so the instance is rebuilt under its own
# name with the old connections. SI stays open until the chains are stitched.
foreach swap $swaps {
  lassign $swap inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "scan: master $twin_name is not loaded"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
}

puts "scan: [llength $swaps] flops replaced by scan flops, [llength $kept] kept: $kept"
