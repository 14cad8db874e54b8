# =============================================================================
# post_cts.tcl   Port budgets against the built tree, then repair
# =============================================================================

# The constraints place every port delay at the mean clock arrival of the
# registers, which they can only find once the tree stands. Without this the
# ports are timed against an ideal clock and hold repair pads every lane input
# by the whole insertion delay.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# ---- Scan chains by clock leaf ---------------------------------------------------
set ::restitch_chains {}
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  lappend ::restitch_chains $chain
}
set ::restitch_sync $::env(TILE_SYNC_FIRST_STAGES)
source $::env(TILE_FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- Setup -----------------------------------------------------------------------
repair_timing_helper -setup

# ---- Hold ------------------------------------------------------------------------
# Hold is repaired with the kit's delay cells, which the platform bars with
# its other weak cells. One of them gives two to three times the delay of a
# BUFx2 on the same area at the fast corner, so a path needs one cell where
# it needed two or three buffers. They are barred again afterwards, so that
# no later repair picks them for speed.
#
# A lane input's hold is short by about two such buffers, because the top
# delivers its lanes with no minimum delay to spare and the input registers
# sit late on the tree. Its port buffer is therefore a delay cell itself,
# which the strip of the top does likewise.
set lane_buffers {}
foreach port [get_ports lane_in_*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^input\d+$} [get_full_name $cell]]} {
      replace_cell $cell $::env(TILE_LANE_INPUT_BUFFER)
      lappend lane_buffers $cell
    }
  }
}
puts "hold: [llength $lane_buffers] lane input buffers are $::env(TILE_LANE_INPUT_BUFFER)"
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]

# ---- Power recovery --------------------------------------------------------------
# Sign-off leaves the tile over 180 ps of setup slack. Cells on paths with
# more than the margin below are sized down or moved to a slower threshold,
# which saves their internal power and the load they put on their drivers.
# scan_en is held low here, because the flow mode times the shift paths at
# the functional clock, and their 20 ps would stop any recovery. Sign-off
# times them in the shift mode alone, at 100 MHz. The scan_en tree is kept
# as it stands, and so are the hold cells, which are not timed on the scan
# paths then, and the lane input buffers.
set test_nets {}
set test_cells {}
set pending [get_nets -of_objects [get_ports scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend test_nets $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] || [string match INV* [get_property $cell ref_name]]} {
      lappend test_cells $cell
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
set hold_cells [concat [get_cells -quiet hold*] $lane_buffers]
set_dont_touch $test_nets
set_dont_touch $test_cells
set_dont_touch $hold_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -recover_power 100 -setup_margin $::env(TILE_RECOVER_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_touch $test_nets
unset_dont_touch $test_cells
unset_dont_touch $hold_cells

detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
