# =============================================================================
# tracks.tcl   Routing tracks of the top, in phase with the tile pins
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The layers that carry tile pins are rebuilt on the phase of those pins, so
# that the wires to the tiles stay on tracks in both orientations.
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

dict for {layer phase} $fc_track_phase {
  lassign $phase axis offset
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x_offset [expr {[lindex $xs 0] / double($dbu)}]
  set x_pitch  [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
  set y_offset [expr {[lindex $ys 0] / double($dbu)}]
  set y_pitch  [expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]
  set ${axis}_offset $offset
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
