# =============================================================================
# tracks.tcl   Tile routing tracks with a mirror-safe M5 grid
# =============================================================================

source $::env(PLATFORM_TRACKS)

# The kit starts M3 at 9 nm and M5 at 12 nm. Mirrored (MY) copies of the tile
# can then never have both pin layers on the top's tracks, so M5 is moved to
# start with M3. The top must use the same M5 offset.
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set m3_x  [$block findTrackGrid [$tech findLayer M3]]
set m5_x  [$block findTrackGrid [$tech findLayer M5]]
set m3_xs [$m3_x getGridX]
set m5_xs [$m5_x getGridX]
set m5_ys [$m5_x getGridY]

set x_offset [expr {[lindex $m3_xs 0] / double($dbu)}]
set x_pitch  [expr {([lindex $m5_xs 1] - [lindex $m5_xs 0]) / double($dbu)}]
set y_offset [expr {[lindex $m5_ys 0] / double($dbu)}]
set y_pitch  [expr {([lindex $m5_ys 1] - [lindex $m5_ys 0]) / double($dbu)}]

odb::dbTrackGrid_destroy $m5_x
make_tracks M5 -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
