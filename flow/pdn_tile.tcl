# =============================================================================
# pdn_tile.tcl   Tile supply grid: M1/M2 rails, M5 straps as pins
# =============================================================================

source $::env(TILE_FLOORPLAN_TCL)

# ---- Supply nets -----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Rail width ------------------------------------------------------------------
# Rails follow the supply pins of the cells, so their width is read off the tap.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rail_width 0
foreach mpin [[$tap findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[[$box getTechLayer] getName] == "M1" && $height > $rail_width} {
      set rail_width $height
    }
  }
}
set rail_width [expr {$rail_width / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# ---- Core grid -------------------------------------------------------------------
# The straps are the tile's supply pins. The top drops onto them from its own
# M6 and higher straps, so they run the full core height on M5 and nothing of
# the grid lies above M5.
define_pdn_grid -name tile -voltage_domains CORE -pins $tile_strap_layer -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $tile_strap_layer -width $tile_strap_width \
  -spacing $tile_strap_spacing -pitch $tile_strap_pitch -offset $tile_strap_offset -snap_to_grid
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $tile_strap_layer]
