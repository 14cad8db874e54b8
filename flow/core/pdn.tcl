# =============================================================================
# pdn.tcl   M8/M9 mesh for VDD and VSS, VDD_SW over the switched tiles
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Supply nets -----------------------------------------------------------------
# A pin takes the first rule that matches it, so the switched tiles' rule
# comes before the general one.
set switched_pattern ^([join $::env(FC_SWITCHED_TILES) |])\$
add_global_connection -net VDD_SW -inst_pattern $switched_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set switched {}
set always_on {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set supply [[[$inst findITerm VDD] getNet] getName]
  if {$supply eq "VDD_SW"} {
    lappend switched [$inst getName]
  } elseif {$supply eq "VDD"} {
    lappend always_on [$inst getName]
  } else {
    error "pdn: [$inst getName] has its VDD pin on $supply"
  }
}
if {[llength $switched] == 0} {
  error "pdn: no tile is on VDD_SW"
}
puts "pdn: VDD_SW feeds $switched"

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ---- Strap plan --------------------------------------------------------------------
# M9 repeats every 6 um in three slots of 2 um for VDD, VSS and VDD_SW. The
# 1 um gaps are what the kit asks between long wide wires. VDD_SW is cut back
# to the switched tiles once the grid is built.
set m9_width 1.0
set m9_pitch $::env(FC_M9_PITCH)
set m9_slot  [expr {$m9_pitch / 3.0}]

# M8 runs along the rows, and the kit wants 1 um between a long M8 strap and
# the stack of another net, so M8 over the rows would cut rails off M9. It is
# therefore laid only over the tiles, where it crosses their M5 straps.
set m8_width 1.0
set m8_pitch 6.0
set m8_slot  [expr {$m8_pitch / 3.0}]

# ASAP7 spacing rules above M6 need wider cut pitches than pdngen's own
set cut_pitch_m6 0.078
set cut_pitch_m8 0.114
set rail_width   0.018

# ---- Core grid ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS VDD_SW} -width $m9_width \
  -spacing [expr {$m9_slot - $m9_width}] -pitch $m9_pitch -offset 0
add_pdn_connect -grid core -layers {M1 M2}

# Rails reach M9 through stacks two cuts wide. A stack as wide as the strap
# would chop every vertical track under it at each rail.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_m8 -max_columns 2

# ---- Tiles -----------------------------------------------------------------------------
# Each tile gets M8 straps over its outline, joined to M9 above and by stacks
# to its M5 straps below. Two rows of cuts keep each stack short, because M6
# and M7 above the tiles carry the pass-through bus and the route vectors.
# A switched tile has VDD_SW in place of VDD on M8. The static drop analysis
# draws each tile pin's current at the pin's middle, so the two nets' straps
# sit 1 um either side of the tile's middle, with their stacks next to it.
foreach name [concat $always_on $switched] {
  set nets [list [expr {$name in $switched ? "VDD_SW" : "VDD"}] VSS]
  set height [expr {[[[$block findInst $name] getBBox] dy] / double($dbu)}]
  set offset [expr {fmod($height / 2 - $m8_slot / 2, $m8_pitch)}]
  define_pdn_grid -name tile_$name -macro -instances ^$name\$ -voltage_domains CORE \
    -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid tile_$name -layer M8 -nets $nets -width $m8_width \
    -spacing [expr {$m8_slot - $m8_width}] -pitch $m8_pitch -offset $offset
  add_pdn_connect -grid tile_$name -layers {M8 M9} -cut_pitch $cut_pitch_m8
  add_pdn_connect -grid tile_$name -layers {M5 M8} -cut_pitch $cut_pitch_m6 -max_rows 2
}
