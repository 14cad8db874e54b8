# =============================================================================
# pins.tcl   Tile pin plan: lanes bit-major north and south, control west
# =============================================================================

source $::env(TILE_FLOORPLAN_TCL)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ---- Track lookup --------------------------------------------------------------
# Hooks run inside a procedure, so the track tables live in a namespace of
# their own. Each pin takes the free track of its layer nearest to its slot
# on its own edge.
namespace eval ::pin_tracks {
  array set grid {}
  array set used {}
}

proc nearest_free_track {edge layer coordinate} {
  upvar #0 ::pin_tracks::grid track_list ::pin_tracks::used track_taken
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {![info exists track_list($layer)]} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] == "VERTICAL"} {
      set track_list($layer) [$grid getGridX]
    } else {
      set track_list($layer) [$grid getGridY]
    }
  }
  set tracks $track_list($layer)
  set target [expr {round($coordinate * $dbu)}]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$low - $step}] [expr {$low + $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      if {![info exists track_taken($edge,$layer,$index)]} {
        set track_taken($edge,$layer,$index) 1
        return [expr {[lindex $tracks $index] / double($dbu)}]
      }
    }
  }
  error "pins: no free $layer track near $coordinate"
}

proc under_strap {x spans clearance} {
  foreach span $spans {
    if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
      return 1
    }
  }
  return 0
}

# ---- Port query ----------------------------------------------------------------
array set port {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set port($base,$index) $name
    lappend widths($base) $index
  } else {
    set port($name,0) $name
    lappend widths($name) 0
  }
}
foreach base [array names widths] {
  set width($base) [llength $widths($base)]
}

# ---- Lane slices -----------------------------------------------------------------
# Valid and parity sit in the middle of the data bits so that the parity
# trees and the lane clock gates reach both halves equally.
set lanes     $width(lane_in_valid)
set data_bits [expr {$width(lane_in_data) / $lanes}]

proc slice_order {prefix middle lanes data_bits} {
  set half [expr {$data_bits / 2}]
  set order {}
  set slices {}
  for {set bit 0} {$bit < $half} {incr bit} {
    lappend slices [list ${prefix}_data $bit]
  }
  foreach name $middle {
    lappend slices [list $name -1]
  }
  for {set bit $half} {$bit < $data_bits} {incr bit} {
    lappend slices [list ${prefix}_data $bit]
  }
  foreach slice $slices {
    lassign $slice base bit
    for {set lane 0} {$lane < $lanes} {incr lane} {
      if {$bit < 0} {
        lappend order [list $base $lane]
      } else {
        lappend order [list $base [expr {$lane * $data_bits + $bit}]]
      }
    }
  }
  return $order
}

set north [slice_order lane_in {lane_in_valid lane_in_par} $lanes $data_bits]
set south [slice_order lane_out {lane_out_valid lane_out_par par_err} $lanes $data_bits]

# Each chain ends in its own quarter of the tile, so its scan output sits in
# the middle of that quarter of the south edge.
set chains $width(scan_out)
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set slot [expr {int(($chain + 0.5) * [llength $south] / $chains)}]
  set south [linsert $south $slot [list scan_out $chain]]
}

# ---- Control pins ------------------------------------------------------------------
# Scan inputs come first because the chains start at the north end of their
# quarters. Route vector pins are grouped by output, and the clock takes the
# middle.
set west {}
foreach base {scan_in scan_en test_mode rst_n} {
  for {set index 0} {$index < $width($base)} {incr index} {
    lappend west [list $base $index]
  }
}
foreach base {rv_load rv_swap} {
  lappend west [list $base 0]
}
for {set output 0} {$output < $width(rv_valid)} {incr output} {
  lappend west [list rv_valid $output]
  set bits [expr {$width(rv_src) / $width(rv_valid)}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend west [list rv_src [expr {$output * $bits + $bit}]]
  }
}
set west [linsert $west [expr {[llength $west] / 2}] [list clk 0]]

# ---- Completeness ------------------------------------------------------------------
foreach edge {north south west} {
  if {[llength [set $edge]] != [set tile_${edge}_count]} {
    error "pins: $edge edge has [llength [set $edge]] pins, the floorplan planned [set tile_${edge}_count]"
  }
  foreach entry [set $edge] {
    lassign $entry base index
    if {![info exists port($base,$index)]} {
      error "pins: no port $base\[$index\]"
    }
    set placed($port($base,$index)) $edge
  }
}
foreach key [array names port] {
  if {![info exists placed($port($key))]} {
    error "pins: port $port($key) belongs to no edge"
  }
}

# ---- Placement -------------------------------------------------------------------
set pin_layers $tile_pin_layers
foreach edge {north south} {
  set y [expr {$edge == "north" ? $die_height : 0.0}]
  set slot 0
  foreach entry [set $edge] {
    set x [expr {[set tile_${edge}_start] + $slot * [set tile_${edge}_pitch]}]
    set layer [lindex $pin_layers [expr {$slot % [llength $pin_layers]}]]
    if {$layer == $tile_strap_layer && [under_strap $x $tile_strap_spans $tile_strap_spacing]} {
      set layer [lindex $pin_layers 0]
    }
    set x [nearest_free_track $edge $layer $x]
    place_pin -pin_name $port([join $entry ,]) -layer $layer -location [list $x $y] \
      -force_to_die_boundary
    incr slot
  }
}

set slot 0
foreach entry $west {
  set y [expr {$tile_west_start - $slot * $tile_west_pitch}]
  set y [nearest_free_track west $tile_control_layer $y]
  place_pin -pin_name $port([join $entry ,]) -layer $tile_control_layer -location [list 0.0 $y] \
    -force_to_die_boundary
  incr slot
}

puts "pins: [llength $north] north, [llength $south] south, [llength $west] west"
