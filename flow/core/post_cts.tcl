# =============================================================================
# post_cts.tcl   Tile clock pins and repair against the built tree
# =============================================================================

# The port delays count from the mean clock arrival at the registers, which
# the constraints can find only once the tree stands. Without this the ports
# are timed against an ideal clock and hold repair pads every lane input by
# the whole insertion delay.
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
source $::env(FC_DIR)/repair_limits.tcl
estimate_parasitics -placement

# ---- Clock taps, tile clock pins and port registers -----------------------------
# The pins and the top's port registers are aligned with the mean register
# arrival, so the tree must stand as it is from here on, in its cells and in
# their places. Left movable, a
# leaf buffer of the tiles' branch was pushed 60 um off by the hold buffers
# around it, and its tile came 95 ps late.
# The tree's buffers are fixed first, so that the delay cells of the tile
# pins find their sites taken. Fixed afterwards, one landed on a root buffer
# and legalizing could move neither.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree: $fixed buffers fixed in place"
source $::env(FC_DIR)/clock_taps.tcl
source $::env(FC_DIR)/tile_clock.tcl
source $::env(FC_DIR)/port_clock.tcl
source $::env(FC_KEEP_TREE_TCL)
detailed_placement
estimate_parasitics -placement

# ---- Repair ---------------------------------------------------------------------------
# The lanes' hold rests on the tile clock pins above. The strips have no room
# to pad them: repair put 8,700 hold buffers for them up to 50 um away in the
# channels, and global routing overflowed there. The lane nets are therefore
# kept from repair, and what the tile clock leaves of their hold stays open.
set_dont_touch [get_nets -of_objects [concat [get_pins u_tile*/lane_*] [get_ports lane_*]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
