# =============================================================================
# config.mk   Flow settings of the top xbar_core
# =============================================================================

# ---- Design ----------------------------------------------------------------------
export DESIGN_NAME         = xbar_core
export DESIGN_NICKNAME     = xbar_core
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(FC_NETLIST)
export SDC_FILE            = $(FC_SDC)
export ADDITIONAL_LEFS     = $(FC_TILE_LEF)
export ADDITIONAL_LIBS     = $(FC_TILE_LIB)

# LVT is the base flavour, RVT comes with the wrapped kit cells (clamps, clock
# gates) and SLVT with the critical paths.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ---- Floorplan -------------------------------------------------------------------
include $(FC_FLOORPLAN_MK)
export FOOTPRINT_TCL       = $(FC_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FC_DIR)/macros.tcl
export PDN_TCL             = $(FC_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FC_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---- Placement -------------------------------------------------------------------
# Port buffers are put in by the first placement, grouped with the logic they
# serve. The flow's own timing-driven setting would strip them again, so
# timing-driven placement is asked for by argument instead.
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(FC_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL            = $(FC_DIR)/release_trees.tcl
export PRE_RESIZE_TCL                   = $(FC_DIR)/repair_limits.tcl
export PRE_DETAIL_PLACE_TCL             = $(FC_DIR)/clamp_tree.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FC_DIR)/repair_limits.tcl
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own buffering and sizing passes stopped the placer with an
# internal error (an index past the end of its list of regions) once the
# lane pins kept off the M7 straps, so they are left out, and the resizing
# and repair steps after placement do that work.
export GLOBAL_PLACEMENT_ARGS  = -timing_driven -keep_resize_below_overflow 0
export PLACE_DENSITY          = 0.65
export SKIP_REPORT_METRICS    = 1

# ---- Corners ---------------------------------------------------------------------
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one, each with the tile's view of that corner. core.mk names the two
# corners for those stages only, so placement keeps reading the slow corner.
# Hold is repaired to zero slack. A margin padded every lane whose tile clock
# came to rest a few ps inside its window, some 15,000 buffers in the strips,
# and global routing overflowed there.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(FC_TILE_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(FC_TILE_FAST_LIB)
export HOLD_SLACK_MARGIN = 0

# ---- Clock tree ------------------------------------------------------------------
# The tree starts from root buffers at the clock pins. clk runs from its root
# along the row on a trunk of its own, with a tap for each column and tile,
# and the tree builder builds only the trees below the taps. The taps are
# matched once those trees stand, and the hook then centres each tile pin in
# its lane hold window. Port budgets count from the mean clock arrival, which
# exists only once the tree stands, so repair waits for that hook, which
# reads the constraints again.
export PRE_CTS_TCL            = $(FC_DIR)/clock_trunk.tcl
export CTS_ARGS               = $(FC_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FC_DIR)/post_cts.tcl

# ---- GDS -------------------------------------------------------------------------
export ADDITIONAL_GDS = $(FC_TILE_GDS)

# ---- Final report ----------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FC_DIR)/supply_rc.tcl
