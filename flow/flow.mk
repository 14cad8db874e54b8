# =============================================================================
# flow.mk   Layout targets of the hardened tile xbar_tile
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/flow_tools.mk

# ---- Inputs ------------------------------------------------------------------------
TILE_NETLIST ?= $(FLOW_ROOT)/build/synth/xbar_tile/synth.v
TILE_SDC     ?= $(FLOW_ROOT)/constraints/xbar_tile.sdc
FLOW_CORES   ?= 6
PYTHON       ?= python3

# ---- Floorplan targets -------------------------------------------------------------
# Rails and their via stacks get 0.2 of the tile's 0.3 % drop budget. The
# power density is that of the busiest rows under the peak workload, where
# sign-off read 2.7 W/mm2 over the whole tile and a drop in the lane input
# rows that 6.2 W/mm2 explains. Each via of a stack under a 0.12 um strap has
# two cuts at least.
#
# The top draws the tile's current through these straps, at each pin's
# middle, so their number and width set the top's drop as well. Twelve pairs
# of 0.216 um straps split the 18 mA of each net twelve ways and take stacks
# of three cuts by four from the top's M8, about 4 mV in all. Wider straps
# left M3 and M5 at 96% in global routing.
TILE_UTILIZATION   := 0.52
TILE_ASPECT        := 0.6
TILE_MARGIN_X      := 0.864
TILE_MARGIN_Y      := 1.08
TILE_STRAP_WIDTH   := 0.216
TILE_STRAP_SPACING := 0.072
TILE_POWER_DENSITY := 6.2
TILE_SUPPLY        := 0.63
TILE_RAIL_DROP_PCT := 0.2
TILE_STACK_CUTS    := 2
TILE_STRAP_PAIRS   := 12

# ---- Scan --------------------------------------------------------------------------
TILE_SCAN_CHAINS        := 4
TILE_SCAN_MAP           := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 \
                           DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
TILE_FLOP_MASTERS       := DFF* DHL* DLL*
TILE_SCAN_KEEP          := *u_reset_sync*
TILE_SYNC_FIRST_STAGES  := *u_reset_sync.stage?0?*
TILE_CLOCK_GATE_MASTERS := ICG*

# ---- Hold cells --------------------------------------------------------------------
# The kit's delay cells in RVT, freed for hold repair alone
TILE_HOLD_CELLS        := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TILE_LANE_INPUT_BUFFER := HB4xp67_ASAP7_75t_R

# ---- Power recovery ----------------------------------------------------------------
# Setup slack (ps) kept in hand after the tree when cells are sized down for
# power; the tile's sign-off goal is 100 ps
TILE_RECOVER_MARGIN := 130

# The kit's plain flop with a Q output has no scan twin, so it is barred on
# top of the platform's own list. The platform sets this list and the track
# script unconditionally, so both are given on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---- Work areas --------------------------------------------------------------------
TILE_WORK      := $(FLOW_ROOT)/build/flow/xbar_tile
TILE_RESULTS   := $(TILE_WORK)/results/asap7/xbar_tile/base
TILE_REPORTS   := $(TILE_WORK)/reports/asap7/xbar_tile/base
TILE_LOGS      := $(TILE_WORK)/logs/asap7/xbar_tile/base
TILE_STAMPS    := $(TILE_WORK)/stamps
TILE_FLOORPLAN := $(TILE_WORK)/floorplan
TILE_ABSTRACT  := $(TILE_WORK)/abstract
TILE_PLATFORM  := $(FLOW_HOME)/platforms/asap7

TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/tile_config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" \
  MAKE_TRACKS=$(FLOW_ROOT)/flow/tracks.tcl \
  TILE_FLOW_DIR=$(FLOW_ROOT)/flow \
  TILE_NETLIST=$(TILE_NETLIST) \
  TILE_SDC=$(TILE_SDC) \
  TILE_FLOORPLAN_MK=$(TILE_FLOORPLAN)/floorplan.mk \
  TILE_FLOORPLAN_TCL=$(TILE_FLOORPLAN)/floorplan.tcl \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
  TILE_SCAN_MAP="$(TILE_SCAN_MAP)" \
  TILE_FLOP_MASTERS="$(TILE_FLOP_MASTERS)" \
  TILE_SCAN_KEEP="$(TILE_SCAN_KEEP)" \
  TILE_SYNC_FIRST_STAGES="$(TILE_SYNC_FIRST_STAGES)" \
  TILE_CLOCK_GATE_MASTERS="$(TILE_CLOCK_GATE_MASTERS)" \
  TILE_HOLD_CELLS="$(TILE_HOLD_CELLS)" \
  TILE_LANE_INPUT_BUFFER=$(TILE_LANE_INPUT_BUFFER) \
  TILE_RECOVER_MARGIN=$(TILE_RECOVER_MARGIN)

# ---- Content stamps ----------------------------------------------------------------
# A stage is redone when its inputs or settings change in content, whatever
# the dates of the files. The stamp lists the hash of each and is rewritten
# only when that list changes, so make sees it as new exactly then.
.PHONY: flow-force
flow-force:

define content_stamp
$(1): flow-force | $(4)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@printf '%s\n' '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

TILE_CONFIG_FILES := $(FLOW_ROOT)/flow/flow.mk $(FLOW_ROOT)/flow/tile_config.mk \
                     $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/tools/flow_tools.mk
TILE_SETTINGS     := $(ROUTER_EXE) $(FLOW_CORES) $(TILE_DONT_USE) $(TILE_SCAN_MAP) \
                     $(TILE_FLOP_MASTERS) $(TILE_SCAN_KEEP) $(TILE_SYNC_FIRST_STAGES) $(TILE_HOLD_CELLS) $(TILE_LANE_INPUT_BUFFER) $(TILE_RECOVER_MARGIN)

# ---- Netlist import ----------------------------------------------------------------
# The netlist is an order-only prerequisite, named from the working folder as
# synthesis rules name it, so that synthesis runs first where the including
# make file knows how to build it.
$(eval $(call content_stamp,$(TILE_STAMPS)/import.sha,\
  $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG_FILES),$(TILE_SETTINGS),\
  $(patsubst $(CURDIR)/%,%,$(TILE_NETLIST))))

$(TILE_STAMPS)/import.done: $(TILE_STAMPS)/import.sha
	$(TILE_ORFS) do-yosys do-1_synth
	touch $@

# ---- Floorplan ---------------------------------------------------------------------
TILE_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/,floorplan.py tracks.tcl pins.tcl \
                          scan_swap.tcl pdn_tile.tcl write_views.tcl)

$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sha,\
  $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_SCRIPTS) $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/import.done))

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.sha
	$(PYTHON) $(FLOW_ROOT)/flow/floorplan.py \
	  --netlist $(TILE_NETLIST) --top xbar_tile \
	  --tech-lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--cell-lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --tracks $(TILE_PLATFORM)/openRoad/make_tracks.tcl --rc $(TILE_PLATFORM)/setRC.tcl \
	  --utilization $(TILE_UTILIZATION) --aspect $(TILE_ASPECT) --scan-map "$(TILE_SCAN_MAP)" \
	  --margin-x $(TILE_MARGIN_X) --margin-y $(TILE_MARGIN_Y) \
	  --strap-width $(TILE_STRAP_WIDTH) --strap-spacing $(TILE_STRAP_SPACING) \
	  --power-density $(TILE_POWER_DENSITY) --supply $(TILE_SUPPLY) \
	  --rail-drop-pct $(TILE_RAIL_DROP_PCT) --stack-cuts $(TILE_STACK_CUTS) \
	  --strap-pairs $(TILE_STRAP_PAIRS) --out $(TILE_FLOORPLAN)
	$(TILE_ORFS) do-floorplan
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl \
	  TILE_VIEW_STAGE=2_floorplan RUN_LOG_NAME_STEM=2_def
	touch $@

# ---- Global placement, the CI gate -------------------------------------------------
$(eval $(call content_stamp,$(TILE_STAMPS)/place_gp.sha,\
  $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc \
  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/check_placed.tcl $(FLOW_ROOT)/flow/write_views.tcl \
  $(FLOW_ROOT)/scripts/check_floorplan.py $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/floorplan.done))

$(TILE_STAMPS)/place_gp.done: $(TILE_STAMPS)/place_gp.sha
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl \
	  TILE_VIEW_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_def
	$(TILE_CHECK_FLOORPLAN) --def $(TILE_RESULTS)/3_3_place_gp.def
	cp $(TILE_RESULTS)/3_3_place_gp.def $(TILE_WORK)/placed.def
	cp $(TILE_RESULTS)/3_3_place_gp.v $(TILE_WORK)/placed.v
	touch $@

TILE_CHECK_FLOORPLAN = $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py $(TILE_CHECK_FLOORPLAN_ARGS)
TILE_CHECK_FLOORPLAN_ARGS = \
  --floorplan $(TILE_FLOORPLAN)/floorplan.json \
  --floorplan-def $(TILE_RESULTS)/2_floorplan.def \
  --config $(FLOW_ROOT)/flow/tile_config.mk \
  --lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,--lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --chains $(TILE_SCAN_CHAINS) $(foreach stage,$(TILE_SYNC_FIRST_STAGES),--sync-stage '$(stage)')

# The last placed views are handed on as placed.def and placed.v, which the
# floorplan check, the early sign-off run and the equivalence check read.
CHECK_FLOORPLAN_ARGS ?= $(TILE_CHECK_FLOORPLAN_ARGS) --def $(TILE_WORK)/placed.def

# ---- Placement ---------------------------------------------------------------------
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sha,\
  $(TILE_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/report_placed.tcl $(FLOW_ROOT)/flow/write_views.tcl \
  $(FLOW_ROOT)/flow/save_image.tcl $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/place_gp.done))

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl \
	  TILE_VIEW_STAGE=3_place RUN_LOG_NAME_STEM=3_views
	$(TILE_CHECK_FLOORPLAN) --def $(TILE_RESULTS)/3_place.def
	cp $(TILE_RESULTS)/3_place.def $(TILE_WORK)/placed.def
	cp $(TILE_RESULTS)/3_place.v $(TILE_WORK)/placed.v
	QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_RESULTS)/3_place.def \
	  TILE_IMAGE=$(TILE_WORK)/xbar_tile_placed.png TILE_IMAGE_WIDTH=1000 TILE_PLATFORM=$(TILE_PLATFORM) \
	  $(VIEWER_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/save_image.tcl
	touch $@

# ---- Clock tree --------------------------------------------------------------------
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sha,\
  $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/flow/scan_restitch.tcl \
  $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/place.done))

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.sha
	$(TILE_ORFS) do-cts
	touch $@

# ---- Routing -----------------------------------------------------------------------
$(eval $(call content_stamp,$(TILE_STAMPS)/route.sha,\
  $(TILE_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/fill_cells.tcl $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/cts.done))

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.sha
	$(TILE_ORFS) do-route
	touch $@

# ---- Final database, GDS and picture -----------------------------------------------
$(eval $(call content_stamp,$(TILE_STAMPS)/final.sha,\
  $(TILE_RESULTS)/5_route.odb $(FLOW_ROOT)/flow/report_final.tcl \
  $(FLOW_ROOT)/flow/save_image.tcl $(TILE_CONFIG_FILES),$(TILE_SETTINGS),$(TILE_STAMPS)/route.done))

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.sha
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_timing
	QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_RESULTS)/6_final.def \
	  TILE_IMAGE=$(TILE_WORK)/xbar_tile_routed.png TILE_IMAGE_WIDTH=480 TILE_PLATFORM=$(TILE_PLATFORM) \
	  $(VIEWER_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/save_image.tcl
	touch $@

# ---- Abstract ----------------------------------------------------------------------
# Outline, pins and obstructions come from the routed database
$(eval $(call content_stamp,$(TILE_STAMPS)/abstract.sha,\
  $(TILE_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/abstract.tcl $(TILE_CONFIG_FILES),\
  $(TILE_SETTINGS),$(TILE_STAMPS)/final.done))

$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.sha
	@mkdir -p $(TILE_ABSTRACT)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  TILE_ABSTRACT_DIR=$(TILE_ABSTRACT)
	touch $@

# ---- Timing views ------------------------------------------------------------------
# One session per corner, each with only that corner's libraries, so CORNERS
# is emptied and CORNER picks the set.
$(eval $(call content_stamp,$(TILE_STAMPS)/views.sha,\
  $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) \
  $(FLOW_ROOT)/flow/timing_view.tcl $(TILE_CONFIG_FILES),$(TILE_SETTINGS),$(TILE_STAMPS)/final.done))

$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.sha
	@mkdir -p $(TILE_ABSTRACT)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_view.tcl RUN_LOG_NAME_STEM=view_slow \
	  CORNERS= CORNER=WC TILE_VIEW_CORNER=slow TILE_ABSTRACT_DIR=$(TILE_ABSTRACT)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_view.tcl RUN_LOG_NAME_STEM=view_fast \
	  CORNERS= CORNER=BC TILE_VIEW_CORNER=fast TILE_ABSTRACT_DIR=$(TILE_ABSTRACT)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_view.tcl RUN_LOG_NAME_STEM=view_typical \
	  CORNERS= CORNER=TC TILE_VIEW_CORNER=typical TILE_ABSTRACT_DIR=$(TILE_ABSTRACT)
	touch $@

# ---- Targets -----------------------------------------------------------------------
.PHONY: tile-floorplan tile-place-gp tile-place tile-cts tile-route tile-final tile-abstract \
        tile-views
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place-gp:  $(TILE_STAMPS)/place_gp.done
tile-place:     $(TILE_STAMPS)/place.done
tile-cts:       $(TILE_STAMPS)/cts.done
tile-route:     $(TILE_STAMPS)/route.done
tile-final:     $(TILE_STAMPS)/final.done
tile-abstract:  $(TILE_STAMPS)/abstract.done
tile-views:     $(TILE_STAMPS)/views.done
