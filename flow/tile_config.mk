# =============================================================================
# tile_config.mk   Flow settings of the hardened tile xbar_tile
# =============================================================================

# ---- Design ------------------------------------------------------------------
export DESIGN_NAME         = xbar_tile
export DESIGN_NICKNAME     = xbar_tile
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE            = $(TILE_SDC)

# LVT is the base flavour. RVT comes in with the wrapped kit cells and SLVT
# with the critical paths, so all three are read.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ---- Corners -----------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The margins, in ps, leave room for the difference between the
# flow's timing and sign-off's, which reads each corner on its own.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 10

# ---- Floorplan ---------------------------------------------------------------
-include $(TILE_FLOORPLAN_MK)
export PLATFORM_TRACKS     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export IO_CONSTRAINTS      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(TILE_FLOW_DIR)/pdn_tile.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# ---- Placement ---------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The crossbar fills M3 and M5 to about 80% whatever the placement, so cells
# are spread close to the utilization. At 0.62 the router left 130 faults in a
# band across the middle of the tile, at 0.56 it left 66 and at 0.53 none.
export PLACE_DENSITY          = 0.53

# ---- Clock tree --------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built. Repair therefore waits for the hook, which reads the
# constraints again with the tree in place. The skew bound keeps the port
# registers well inside 5% of the period around the mean arrival.
export CTS_ARGS               = -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export LAYER_PARASITICS_FILE  = $(TILE_FLOW_DIR)/parasitics.tcl

# ---- Routing -----------------------------------------------------------------
# Fill and decap go in before detailed routing, so the router sees their M1
export PRE_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/fill_cells.tcl

# ---- Abstract ----------------------------------------------------------------
export ABSTRACT_SOURCE     = 6_final
