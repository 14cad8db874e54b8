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
set cut_pitch_m7 0.1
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

# ---- Tile supply pins ---------------------------------------------------------
# The tile's supply pins are M5 straps in pairs at a regular pitch. Their
# spans are read from the tile's own pins, in the instance's coordinates.
proc strap_spans {inst} {
  set box  [$inst getBBox]
  set flip [expr {[$inst getOrient] eq "MY"}]
  set spans {}
  foreach term {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $term] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        if {$flip} {
          lappend spans [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
        } else {
          lappend spans [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# ---- Tiles -----------------------------------------------------------------------------
# Each tile gets M8 straps over its outline, joined to M9 above and by stacks
# to its M5 straps below. A switched tile has VDD_SW in place of VDD on M8.
# The static drop analysis draws each tile pin's current at the pin's middle,
# so the two nets' straps sit 1 um either side of the tile's middle, with
# their stacks next to it. Four rows of cuts bring the stack's resistance to
# a fifth of a single cut's.
#
# M7 above the tiles carries little but the jogs of the route vectors, so
# each gap between two pairs of tile straps gets two M7 straps of each net,
# of the widest width that the kit allows. They carry the current from the
# bump rows towards the tiles' middles beside M9, and join M8 at every
# crossing. They keep clear of the stacks on the tile straps.
set m7_width     0.544
set m7_spacing   0.2
set m7_clearance 0.4
set stack_rows   4
foreach name [concat $always_on $switched] {
  set inst [$block findInst $name]
  set nets [list [expr {$name in $switched ? "VDD_SW" : "VDD"}] VSS]
  set height [expr {[[$inst getBBox] dy] / double($dbu)}]
  set offset [expr {fmod($height / 2 - $m8_slot / 2, $m8_pitch)}]
  define_pdn_grid -name tile_$name -macro -instances ^$name\$ -voltage_domains CORE \
    -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid tile_$name -layer M8 -nets $nets -width $m8_width \
    -spacing [expr {$m8_slot - $m8_width}] -pitch $m8_pitch -offset $offset

  # Pairs and the gaps between them
  set spans [strap_spans $inst]
  set pairs {}
  foreach span $spans {
    if {[llength $pairs] && [lindex $span 0] - [lindex $pairs end 1] < 0.2 * $dbu} {
      lset pairs end 1 [lindex $span 1]
    } else {
      lappend pairs $span
    }
  }
  if {[llength $pairs] < 2} {
    error "pdn: $name has fewer than two pairs of M5 supply straps"
  }
  set pair_pitch [expr {([lindex $pairs 1 0] - [lindex $pairs 0 0]) / double($dbu)}]
  set gap [expr {([lindex $pairs 1 0] - [lindex $pairs 0 1]) / double($dbu)}]
  set needed [expr {2 * $m7_clearance + 4 * $m7_width + 3 * $m7_spacing}]
  if {$gap < $needed} {
    error "pdn: $name has [format %.3f $gap] um between its strap pairs, the M7 straps need $needed"
  }
  set m7_offset [expr {fmod(([lindex $pairs 0 1] - [[$inst getBBox] xMin]) / double($dbu) \
                             + ($gap - $needed) / 2 + $m7_clearance + $m7_width / 2, $pair_pitch)}]
  foreach shift {0 1} {
    add_pdn_stripe -grid tile_$name -layer M7 -nets $nets -width $m7_width -spacing $m7_spacing \
      -pitch $pair_pitch -offset [expr {$m7_offset + $shift * 2 * ($m7_width + $m7_spacing)}]
  }

  add_pdn_connect -grid tile_$name -layers {M8 M9} -cut_pitch $cut_pitch_m8
  add_pdn_connect -grid tile_$name -layers {M7 M8} -cut_pitch $cut_pitch_m7
  add_pdn_connect -grid tile_$name -layers {M5 M8} -cut_pitch $cut_pitch_m6 -max_rows $stack_rows
}
