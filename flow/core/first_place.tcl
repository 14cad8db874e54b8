# =============================================================================
# first_place.tcl   First placement and the netlist edits that need it
# =============================================================================

# The pins are fixed at the floorplan, so the flow skips its placement
# without pins. This placement gives the flops a location to stitch by.
source $::env(FC_DIR)/regions.tcl
global_placement -density [place_density_with_lb_addon]
source $::env(FC_DIR)/scan_stitch.tcl
source $::env(FC_DIR)/slots.tcl
::slots::init
source $::env(FC_DIR)/port_buffers.tcl
source $::env(FC_DIR)/fanout_trees.tcl
source $::env(FC_DIR)/repeaters.tcl

# The timing-driven placement that follows drops inner buffers, so the trees
# stay untouchable until it is done.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
