# =============================================================================
# pdn.tcl   M7/M8/M9 mesh for VDD and VSS, VDD_SW over the switched tiles
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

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

# M8 runs along the rows across the whole core, VDD and VSS in turn, in
# straps of 2 um with 1 um gaps, the widest and densest that the kit allows.
# Over the switched tiles VDD_SW takes the VDD straps. No stack of one net may
# pass an M8 strap of another, so the rows rise only to M7 straps, which join
# M8 where they cross a strap of their net, and M8 joins M9 where straps of one
# net cross. Over the tiles the straps keep 0.95 um inside the south edge, as
# a strap 0.75 um inside was not drawn, and 0.75 um inside the north edge. The
# south strip gets a pair of 2 um straps 1.25 um clear of the tiles, so that
# the switched tiles' own straps do not cut them. The north strip is too low
# for two straps of 2 um: VDD gets 0.5 um, since the grid generator cut a
# wider strap there back to pieces of 0.5 um, and VSS 0.9 um, 0.6 um apart.
set m8_width      2.0
set m8_gap        1.0
set m8_pitch      [expr {2 * ($m8_width + $m8_gap)}]
set m8_inside     0.95
set m8_inside_top 0.75
set m8_south_gap  1.25
set m8_north_gap  0.36
set m8_north      {0.5 0.9}
set m8_north_gap2 0.6

# ASAP7 spacing rules above M6 need wider cut pitches than pdngen's own
set cut_pitch_m6 0.078
set cut_pitch_m7 0.1
set cut_pitch_m8 0.114
set rail_width   0.018

# ---- Rows' M7 straps ---------------------------------------------------------------
# The floorplan derived them from the M9 pattern and kept the pins off them.
set m7_offset [dict get $fc_m7_straps offset]
set m7_pitch  [dict get $fc_m7_straps pitch]
set m7_width  [dict get $fc_m7_straps width]
if {$m7_pitch != $m9_pitch} {
  error "pdn: the floorplan's M7 straps repeat every $m7_pitch um, the M9 pattern every $m9_pitch"
}

# ---- M8 rows of straps -------------------------------------------------------------
# The tiles all share one height.
set tile_y0 ""
set tile_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set tile_y1 [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set step    [expr {$m8_width + $m8_gap}]

# Over the tiles, VDD first. An even count ends on VSS.
set tile_first [expr {$tile_y0 + $m8_inside}]
set tile_straps [expr {int(floor(($tile_y1 - $m8_inside_top - $m8_width - $tile_first) / $step)) + 1}]
set tile_straps [expr {$tile_straps - $tile_straps % 2}]
set south_y0 [expr {$tile_y0 - $m8_south_gap - 2 * $m8_width - $m8_gap}]
set north_y0 [expr {$tile_y1 + $m8_north_gap}]
set north_y1 [expr {$north_y0 + [lindex $m8_north 0] + $m8_north_gap2 + [lindex $m8_north 1]}]
if {$south_y0 < 0 || $north_y1 > $die_y1} {
  error "pdn: the strips' M8 straps run from $south_y0 to $north_y1 um, past the die"
}
puts "pdn: M8 straps of $m8_width um, two from [format %.2f $south_y0] um, $tile_straps over the tiles\
  from [format %.2f $tile_first] um, two of [join $m8_north " and "] um from [format %.2f $north_y0] um"

# ---- Bridges between switched tiles ------------------------------------------------
# The switched tiles' VDD_SW straps end at their outlines, and VDD_SW would
# be split into one part a tile, which the grid generator refuses. In each
# channel between two switched tiles, the VDD rows of M8 at a third and two
# thirds of the tiles' height carry VDD_SW across instead, drawn before the
# grid so that the core grid's VDD straps there give way to it. The grid
# generator keeps more than 1.1 um from such a wire, so the VSS rows beside
# a bridge stay out of the channel, and only two rows are bridged. The other
# rows keep VDD and VSS for the channel's own cells.
set switched_boxes [lsort -real -index 0 [lmap name $switched {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
# A bridge overlaps each tile's strap by 2 um and is 0.2 um narrower.
set bridge_inset 0.1
set bridges 0
set m8_layer [[ord::get_db_tech] findLayer M8]
set sw_wire  [odb::dbSWire_create [$block findNet VDD_SW] ROUTED]
foreach left [lrange $switched_boxes 0 end-1] right [lrange $switched_boxes 1 end] {
  set x0 [lindex $left 1]
  set x1 [lindex $right 0]
  if {$x1 - $x0 > 20} {
    continue
  }
  set rows [expr {$tile_straps / 2}]
  foreach row [list [expr {$rows / 3}] [expr {2 * $rows / 3}]] {
    set y [expr {$tile_first + $row * $m8_pitch}]
    odb::dbSBox_create $sw_wire $m8_layer [expr {round(($x0 - $m8_width) * $dbu)}] \
      [expr {round(($y + $bridge_inset) * $dbu)}] [expr {round(($x1 + $m8_width) * $dbu)}] \
      [expr {round(($y + $m8_width - $bridge_inset) * $dbu)}] STRIPE
    incr bridges
  }
}
puts "pdn: $bridges M8 rows of VDD_SW across the channels between switched tiles"
define_pdn_grid -name bridges -existing

# ---- Core grid ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
# A single set gets a pitch of the die's height, so that its next set would
# lie past the die.
set single_pitch [expr {ceil($die_y1)}]
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_gap \
  -pitch $single_pitch -offset [expr {$south_y0 - $core_y0 + $m8_width / 2}] -number_of_straps 1 -allow_out_of_core
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_gap \
  -pitch $m8_pitch -offset [expr {$tile_first - $core_y0 + $m8_width / 2}] -number_of_straps [expr {$tile_straps / 2}]
set y $north_y0
foreach north_net {VDD VSS} width $m8_north {
  add_pdn_stripe -grid core -layer M8 -nets $north_net -width $width -spacing $m8_gap -pitch $single_pitch \
    -offset [expr {$y - $core_y0 + $width / 2}] -number_of_straps 1 -allow_out_of_core
  set y [expr {$y + $width + $m8_north_gap2}]
}
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS VDD_SW} -width $m9_width \
  -spacing [expr {$m9_slot - $m9_width}] -pitch $m9_pitch -offset 0
add_pdn_connect -grid core -layers {M1 M2}
# Rails reach M7 through stacks two cuts wide. A stack as wide as the strap
# would chop every horizontal track under it at each rail.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8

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
# Each tile pin rises in a stack to every M8 strap of its net that crosses it.
# Four rows of cuts bring the stack's resistance to a fifth of a single
# cut's. A switched tile has its own M8 straps, VDD_SW in place of VDD, on the
# rows of the core's pattern, which the core grid leaves out over it.
#
# M7 above the tiles carries little but the jogs of the route vectors, so
# each gap between two pairs of tile straps gets two M7 straps of each net,
# of the widest width that the kit allows. They carry the current from the
# bump rows towards the tiles' middles beside M8 and M9, and join M8 at every
# crossing. They keep clear of the stacks on the tile straps.
set m7_tile_width     0.544
set m7_tile_spacing   0.2
set m7_tile_clearance 0.4
set stack_rows        4
foreach name [concat $always_on $switched] {
  set inst [$block findInst $name]
  set nets [list [expr {$name in $switched ? "VDD_SW" : "VDD"}] VSS]
  define_pdn_grid -name tile_$name -macro -instances ^$name\$ -voltage_domains CORE \
    -grid_over_boundary -starts_with POWER -halo 0.001
  if {$name in $switched} {
    add_pdn_stripe -grid tile_$name -layer M8 -nets $nets -width $m8_width -spacing $m8_gap \
      -pitch $m8_pitch -offset [expr {$m8_inside + $m8_width / 2}] -number_of_straps [expr {$tile_straps / 2}]
  }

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
  set needed [expr {2 * $m7_tile_clearance + 4 * $m7_tile_width + 3 * $m7_tile_spacing}]
  if {$gap < $needed} {
    error "pdn: $name has [format %.3f $gap] um between its strap pairs, the M7 straps need $needed"
  }
  set tile_m7_offset [expr {fmod(([lindex $pairs 0 1] - [[$inst getBBox] xMin]) / double($dbu) \
                             + ($gap - $needed) / 2 + $m7_tile_clearance + $m7_tile_width / 2, $pair_pitch)}]
  foreach shift {0 1} {
    add_pdn_stripe -grid tile_$name -layer M7 -nets $nets -width $m7_tile_width -spacing $m7_tile_spacing \
      -pitch $pair_pitch -offset [expr {$tile_m7_offset + $shift * 2 * ($m7_tile_width + $m7_tile_spacing)}]
  }

  add_pdn_connect -grid tile_$name -layers {M8 M9} -cut_pitch $cut_pitch_m8
  add_pdn_connect -grid tile_$name -layers {M7 M8} -cut_pitch $cut_pitch_m7
  add_pdn_connect -grid tile_$name -layers {M5 M8} -cut_pitch $cut_pitch_m6 -max_rows $stack_rows
}

# ---- Build ---------------------------------------------------------------------------
# The grid generator's trimming takes the bridges for loose wires and then
# finds VDD_SW split, so the grid is built untrimmed. It then gets its M9
# and M8 to M9 vias in a second pass below.
pdngen -skip_trim

# ---- VDD rows over the first switched tile -----------------------------------------
# The always-on cells in the channel between the switched tiles, in the clamp
# strip under them and in the north strip over them have no VDD bump near,
# and the strips' straps alone left them at 3.2% in the model. So every
# third VDD row of M8 over the western switched tile carries VDD across it in
# place of VDD_SW, from the core's VDD straps west of it into the channel.
# Over the eastern one, whose pins are furthest from their bump, such rows
# took its VDD_SW from 1.9% to 2.1% to 2.2% in the model, the more the nearer
# they lay to the tile's middle. The VDD_SW strap on such a row is taken out
# with the stacks and vias that joined it to the tile's pins and M7 straps,
# and the bridge rows are kept.
set vdd_row_step 3
set bridge_rows [list [expr {$tile_straps / 2 / 3}] [expr {2 * ($tile_straps / 2) / 3}]]
set sw_x0 [expr {round([lindex $switched_boxes 0 0] * $dbu)}]
set sw_x1 [expr {round([lindex $switched_boxes 0 1] * $dbu)}]
set vdd_net  [$block findNet VDD]
set vdd_wire [odb::dbSWire_create $vdd_net ROUTED]
set sw_net   [$block findNet VDD_SW]
set vdd_rows 0
set taken    0
for {set row 0} {$row < $tile_straps / 2} {incr row $vdd_row_step} {
  if {$row in $bridge_rows} {
    continue
  }
  set y0 [expr {round(($tile_first + $row * $m8_pitch) * $dbu)}]
  set y1 [expr {$y0 + round($m8_width * $dbu)}]
  foreach swire [$sw_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire yMin] < $y0 || [$wire yMax] > $y1 || [$wire xMin] < $sw_x0 || [$wire xMax] > $sw_x1} {
        continue
      }
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$wire getTechLayer] getName]
      }
      if {$bottom in {M5 M6 M7 M8}} {
        odb::dbSBox_destroy $wire
        incr taken
      }
    }
  }
  # From the end of the core's VDD strap west of the tile to its start in
  # the channel east of it
  set x0 [expr {$sw_x0 - round(($m8_gap + 0.1) * $dbu)}]
  set x1 [expr {$sw_x1 + round(($m8_gap + 0.1) * $dbu)}]
  odb::dbSBox_create $vdd_wire $m8_layer $x0 $y0 $x1 $y1 STRIPE
  incr vdd_rows
}
puts "pdn: $vdd_rows M8 rows of VDD across the western switched tile, $taken VDD_SW shapes taken off them"

set net [$block findNet VDD_SW]
# ---- Switched outlines -------------------------------------------------------------
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm VDD] getNet] == $net} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---- Trim -------------------------------------------------------------------------
# The core grid lays VDD_SW in its M9 slot across the whole block. Each strap
# is cut to the outline of the switched tile under it, and the rest removed.
set kept 0
set removed 0
foreach swire [$net getSWires] {
  set pieces {}
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
      continue
    }
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1} {
        lappend pieces [list [$wire getTechLayer] [$wire xMin] $y0 [$wire xMax] $y1 [$wire getWireShapeType]]
      }
    }
    odb::dbSBox_destroy $wire
    incr removed
  }
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1 shape
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
    incr kept
  }
}

# ---- M9 ------------------------------------------------------------------------------
set tech [ord::get_db_tech]
set m9   [$tech findLayer M9]
set die  [$block getDieArea]

# ---- Wide M9 outside the switched tiles -----------------------------------------
# Away from the switched tiles the VDD_SW slot of M9 is empty, so the VSS
# strap takes its near half and the next VDD strap its far half, which keeps
# the 1 um gap between them.
set widened 0
set switched_spans [lmap outline $outlines {list [lindex $outline 0] [lindex $outline 2]}]
foreach {net_name side} {VSS 1 VDD -1} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m9} continue
      set x0 [$wire xMin]
      set x1 [$wire xMax]
      set nx0 [expr {$side > 0 ? $x0 : $x0 - $dbu}]
      set nx1 [expr {$side > 0 ? $x1 + $dbu : $x1}]
      set over [expr {$nx0 < [$die xMin] || $nx1 > [$die xMax]}]
      foreach span $switched_spans {
        if {$nx0 < [lindex $span 1] + $dbu && $nx1 > [lindex $span 0] - $dbu} { set over 1 }
      }
      if {$over} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $m9 $nx0 $y0 $nx1 $y1 $type
      incr widened
    }
  }
}
puts "pdn: $widened M9 straps of VDD and VSS widened to 2 um"


# ---- Vias between M8 and M9 --------------------------------------------------------
# The first pass sized them to straps of 1 um. They are made again on the
# final M9, with the trimmed VDD_SW straps, by a grid of the wires now there,
# which the flow builds next. That pass lays no other wire.
set cleared 0
foreach net_name {VDD VSS VDD_SW} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "M8"} {
        odb::dbSBox_destroy $wire
        incr cleared
      }
    }
  }
}
puts "pdn: $kept VDD_SW straps kept over the switched tiles, $removed cut, $cleared vias between M8 and M9 to make again"
# The first pass made the VDD_SW straps pins. Removed now, they take no via
# in the second pass onto the straps' former places.
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name built -existing
add_pdn_connect -grid built -layers {M8 M9} -cut_pitch $cut_pitch_m8
