# =============================================================================
# core.mk   Layout targets of the top xbar_core through placement
# =============================================================================

FC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FC_ROOT)/tools/flow_core.mk

# ---- Inputs ------------------------------------------------------------------------
FC_NETLIST  ?= $(FC_ROOT)/build/synth/xbar_core/synth.v
FC_SDC      ?= $(FC_ROOT)/constraints/xbar_core.sdc
FC_TILE_LEF ?= $(FC_ROOT)/build/flow/xbar_tile/abstract/xbar_tile.lef
FC_TILE_LIB ?= $(FC_ROOT)/build/flow/xbar_tile/abstract/xbar_tile_slow.lib
FC_TILE_FAST_LIB ?= $(FC_ROOT)/build/flow/xbar_tile/abstract/xbar_tile_fast.lib
FC_TILE_GDS ?= $(FC_ROOT)/build/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.gds
FC_TILE_INSERTION_SLOW ?= $(FC_ROOT)/build/flow/xbar_tile/abstract/xbar_tile_slow.insertion
FC_TILE_INSERTION_FAST ?= $(FC_ROOT)/build/flow/xbar_tile/abstract/xbar_tile_fast.insertion
FC_CORES    ?= 4
FC_VIEWER   ?= $(shell command -v openroad)
PYTHON      ?= python3

# ---- Floorplan -----------------------------------------------------------------------
# Sizes follow from the cell areas of the netlist at these utilizations. A
# channel must carry the drops to one tile's control edge on a share of its
# vertical tracks, plus a repeater for each bus bit and control net.
FC_MARGIN              := 1.08
FC_HALO_X              := 1.08
FC_HALO_Y              := 0.54
FC_COLUMN_UTILIZATION  := 0.5
FC_STRIP_UTILIZATION   := 0.6
FC_CHANNEL_UTILIZATION := 0.5
FC_CHANNEL_TRACK_SHARE := 0.5
FC_CHANNEL_LIMIT       := 12
FC_PORT_BUFFER         := BUFx2_ASAP7_75t_L
FC_LANE_INPUT_BUFFER   := HB2xp67_ASAP7_75t_R
FC_TREE_FANOUT         := 16

# A row piece between tiles must meet an M9 strap of each supply, so it is at
# least the 5 um same-net gap of the M9 pattern plus room for a stack.
FC_M9_PITCH            := 6.0
FC_MIN_ROW_PIECE       := 5.5

# The rows rise to M7 straps of 0.544 um, the widest that the kit allows,
# one under each gap of the M9 pattern. Pins on M5 and M7 keep 0.15 um from
# them, the kit's wide-metal spacing of 0.072 um and a track's width more.
FC_M7_STRAP_WIDTH      := 0.544
FC_M7_STRAP_CLEARANCE  := 0.15

# Repeaters and tree buffers are SLVT: they carry every path across the row
# and are a few percent of the cells, well inside the SLVT share.
FC_REPEATER            := BUFx4f_ASAP7_75t_SL

# ---- Clock tree ----------------------------------------------------------------------
# Each clock enters through a root buffer at its pin. A tile clock pin that
# the tree leaves outside its lane hold window is moved onto a nearby net of
# the tree within the reach, after that many trials, or fed from the root
# through its own buffers, and then delayed one cell at a time. The delay
# cells are LVT. In RVT they slowed 2.1 times from the fast to the slow
# corner, the trunk and the tile trees 1.85 times, so a tile placed for lane
# hold at the fast corner behind nine of them came 24 ps late at the slow one.
FC_CLOCK_ROOT          := BUFx24_ASAP7_75t_R
FC_CLOCK_BUFFER        := BUFx12f_ASAP7_75t_R
FC_CLOCK_DELAY         := BUFx2_ASAP7_75t_L
FC_TILE_CLOCK_REACH    := 80
FC_TILE_CLOCK_TRIALS   := 8
FC_TILE_CLOCK_WINDOW   := 15

# ---- Power ---------------------------------------------------------------------------
FC_SWITCHED_TILES := u_tile6 u_tile7
FC_BUMP_PITCH     := 50
FC_BUMP_PAD       := 16

# ---- Scan ----------------------------------------------------------------------------
# Chains 32 to 38 take the top's clk flops and chain 39 its ring_clk flops.
FC_SCAN_MAP           := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
FC_SCAN_FIRST_CHAIN   := 32
FC_SCAN_CLK_CHAINS    := 7
FC_SYNC_FIRST_STAGES  := *u_sync*stage*
FC_CLOCK_GATE_MASTERS := ICG*
FC_ISO_INVERTER       := u_iso_inverter*

# ---- Placement -----------------------------------------------------------------------
# Nets that cross a tile get a repeater in each channel, and one every
# FC_REPEATER_SPAN um where a column is wider.
FC_MAX_FANOUT      := 20
FC_REPEATER_SPAN   := 60

# Nets of more loads than the threshold get a buffer tree split by place.
FC_TREE_THRESHOLD  := 64
FC_TREE_BUFFER     := BUFx4f_ASAP7_75t_SL

# The kit's plain flop with a Q output has no scan twin, so it is barred on
# top of the platform's own list, which a setting here would replace. That
# list bars every cell named with xp. It is written out here by first
# letter, so that the kit's delay cells HB1xp67 to HB4xp67 stay free for
# hold repair.
FC_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---- Work areas ----------------------------------------------------------------------
FC_WORK      := $(FC_ROOT)/build/flow_core
FC_RESULTS   := $(FC_WORK)/results/asap7/xbar_core/base
FC_REPORTS   := $(FC_WORK)/reports/asap7/xbar_core/base
FC_STAMPS    := $(FC_WORK)/stamps
FC_FLOORPLAN := $(FC_WORK)/floorplan
FC_POWER     := $(FC_WORK)/power
FC_PLATFORM  := $(FLOW_HOME)/platforms/asap7
FC_CELL_LEFS := $(foreach vt,L R SL,$(FC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform sets the track script unconditionally, so the top's own is
# given on the command line. Without it the M4 and M5 tracks kept the kit's
# phase, and the router found no access to any of the tiles' control pins.
FC_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FC_ROOT)/flow/core/config.mk \
  MAKE_TRACKS=$(FC_ROOT)/flow/core/tracks.tcl \
  WORK_HOME=$(FC_WORK) \
  NUM_CORES=$(FC_CORES) \
  OPENROAD_EXE=$(FC_ROUTER_EXE) \
  DONT_USE_CELLS="$(FC_DONT_USE)" \
  FC_ROOT=$(FC_ROOT) \
  FC_DIR=$(FC_ROOT)/flow/core \
  FC_NETLIST=$(FC_NETLIST) \
  FC_SDC=$(FC_SDC) \
  FC_TILE_LEF=$(FC_TILE_VIEWS)/xbar_tile.lef \
  FC_TILE_LIB=$(FC_TILE_VIEWS)/xbar_tile.lib \
  FC_TILE_FAST_LIB=$(FC_TILE_VIEWS)/xbar_tile_fast.lib \
  FC_TILE_GDS=$(FC_TILE_VIEWS)/xbar_tile.gds \
  FC_TILE_INSERTION_DIR=$(FC_TILE_VIEWS) \
  FC_TILE_CLOCK_WINDOW=$(FC_TILE_CLOCK_WINDOW) \
  FC_FLOORPLAN_MK=$(FC_FLOORPLAN)/floorplan.mk \
  FC_FLOORPLAN_TCL=$(FC_FLOORPLAN)/floorplan.tcl \
  FC_POWER_DIR=$(FC_POWER) \
  FC_SWITCHED_TILES="$(FC_SWITCHED_TILES)" \
  FC_M9_PITCH=$(FC_M9_PITCH) \
  FC_BUMP_PITCH=$(FC_BUMP_PITCH) \
  FC_BUMP_PAD=$(FC_BUMP_PAD) \
  FC_PORT_BUFFER=$(FC_PORT_BUFFER) \
  FC_LANE_INPUT_BUFFER=$(FC_LANE_INPUT_BUFFER) \
  FC_SCAN_FIRST_CHAIN=$(FC_SCAN_FIRST_CHAIN) \
  FC_SCAN_CLK_CHAINS=$(FC_SCAN_CLK_CHAINS) \
  FC_SYNC_FIRST_STAGES="$(FC_SYNC_FIRST_STAGES)" \
  FC_CLOCK_GATE_MASTERS="$(FC_CLOCK_GATE_MASTERS)" \
  FC_ISO_INVERTER="$(FC_ISO_INVERTER)" \
  FC_MAX_FANOUT=$(FC_MAX_FANOUT) \
  FC_REPEATER=$(FC_REPEATER) \
  FC_REPEATER_SPAN=$(FC_REPEATER_SPAN) \
  FC_TREE_FANOUT=$(FC_TREE_FANOUT) \
  FC_TREE_THRESHOLD=$(FC_TREE_THRESHOLD) \
  FC_TREE_BUFFER=$(FC_TREE_BUFFER) \
  FC_CTS_ARGS="$(FC_CTS_ARGS)" \
  FC_KEEP_TREE_TCL=$(FC_KEEP_TREE_TCL) \
  FC_CLOCK_ROOT=$(FC_CLOCK_ROOT) \
  FC_CLOCK_BUFFER=$(FC_CLOCK_BUFFER) \
  FC_CLOCK_DELAY=$(FC_CLOCK_DELAY) \
  FC_TILE_CLOCK_REACH=$(FC_TILE_CLOCK_REACH) \
  FC_TILE_CLOCK_TRIALS=$(FC_TILE_CLOCK_TRIALS) \
  TILE_SCAN_MAP="$(FC_SCAN_MAP)" \
  TILE_FLOP_MASTERS="DFFHQN*" \
  TILE_SCAN_KEEP="*u_reset_sync*"

# ---- Content stamps ------------------------------------------------------------------
# A stage is redone when the content of its inputs or settings changes. The
# stamp holds their hashes and is rewritten only when they differ, so make
# sees it as new exactly then, whatever the dates of the files.
.PHONY: fc-always
fc-always:

define fc_stamp
$(1): fc-always | $(4)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@printf '%s\n' '$(3)' >> $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

FC_CONFIG   := $(FC_ROOT)/flow/core/core.mk $(FC_ROOT)/flow/core/config.mk $(FC_ROOT)/tools/flow_core.mk
FC_SETTINGS := $(FC_ROUTER_EXE) $(FC_CORES) $(FC_DONT_USE) $(FC_SWITCHED_TILES) $(FC_M9_PITCH) $(FC_BUMP_PITCH) \
               $(FC_M7_STRAP_WIDTH) $(FC_M7_STRAP_CLEARANCE) \
               $(FC_BUMP_PAD) $(FC_SCAN_MAP) $(FC_SYNC_FIRST_STAGES) $(FC_ISO_INVERTER) $(FC_MAX_FANOUT) \
               $(FC_REPEATER) $(FC_REPEATER_SPAN) $(FC_TREE_FANOUT) $(FC_TREE_THRESHOLD) $(FC_TREE_BUFFER) \
               $(FC_CTS_ARGS) $(FC_CLOCK_ROOT) $(FC_CLOCK_BUFFER) $(FC_CLOCK_DELAY) $(FC_TILE_CLOCK_REACH) \
               $(FC_TILE_CLOCK_TRIALS) $(FC_TILE_CLOCK_WINDOW) $(FC_LANE_INPUT_BUFFER)

# ---- Tile views ----------------------------------------------------------------------
# The flow works on its own copy of the tile's views, so that a rebuild of the
# tile in the middle of a run cannot change the top under it. The views are
# not built from here, because that would start the tile's whole flow.
FC_TILE_VIEWS := $(FC_WORK)/tile

.PHONY: fc-tile-views
fc-tile-views:
	@for view in $(FC_TILE_LEF) $(FC_TILE_LIB) $(FC_TILE_FAST_LIB) $(FC_TILE_GDS) \
	             $(FC_TILE_INSERTION_SLOW) $(FC_TILE_INSERTION_FAST); do \
	  test -f $$view || { echo "core flow: $$view is missing, run make tile-abstract tile-views"; exit 1; }; \
	done

$(eval $(call fc_stamp,$(FC_STAMPS)/tile.sha,\
  $(FC_TILE_LEF) $(FC_TILE_LIB) $(FC_TILE_FAST_LIB) $(FC_TILE_GDS) $(FC_TILE_INSERTION_SLOW) \
  $(FC_TILE_INSERTION_FAST),$(FC_SETTINGS),fc-tile-views))

$(FC_STAMPS)/tile.done: $(FC_STAMPS)/tile.sha
	@mkdir -p $(FC_TILE_VIEWS)
	cp $(FC_TILE_LEF) $(FC_TILE_VIEWS)/xbar_tile.lef
	cp $(FC_TILE_LIB) $(FC_TILE_VIEWS)/xbar_tile.lib
	cp $(FC_TILE_FAST_LIB) $(FC_TILE_VIEWS)/xbar_tile_fast.lib
	cp $(FC_TILE_GDS) $(FC_TILE_VIEWS)/xbar_tile.gds
	cp $(FC_TILE_INSERTION_SLOW) $(FC_TILE_VIEWS)/xbar_tile_slow.insertion
	cp $(FC_TILE_INSERTION_FAST) $(FC_TILE_VIEWS)/xbar_tile_fast.insertion
	touch $@

# ---- Floorplan data ------------------------------------------------------------------
$(eval $(call fc_stamp,$(FC_STAMPS)/floorplan_data.sha,\
  $(FC_NETLIST) $(FC_ROOT)/flow/core/floorplan.py $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/tile.done))

$(FC_STAMPS)/floorplan_data.done: $(FC_STAMPS)/floorplan_data.sha $(FC_STAMPS)/tile.sha
	$(PYTHON) $(FC_ROOT)/flow/core/floorplan.py \
	  --netlist $(FC_NETLIST) --top xbar_core --tile xbar_tile --tile-lef $(FC_TILE_VIEWS)/xbar_tile.lef \
	  --tech-lef $(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(FC_CELL_LEFS),--cell-lef $(lef)) \
	  --tracks $(FC_PLATFORM)/openRoad/make_tracks.tcl \
	  --margin $(FC_MARGIN) --halo-x $(FC_HALO_X) --halo-y $(FC_HALO_Y) \
	  --column-utilization $(FC_COLUMN_UTILIZATION) --strip-utilization $(FC_STRIP_UTILIZATION) \
	  --channel-utilization $(FC_CHANNEL_UTILIZATION) --channel-track-share $(FC_CHANNEL_TRACK_SHARE) \
	  --channel-limit $(FC_CHANNEL_LIMIT) --min-row-piece $(FC_MIN_ROW_PIECE) --port-buffer $(FC_PORT_BUFFER) --repeater $(FC_REPEATER) \
	  --tree-fanout $(FC_TREE_FANOUT) --scan-map "$(FC_SCAN_MAP)" \
	  --m9-pitch $(FC_M9_PITCH) --m7-strap-width $(FC_M7_STRAP_WIDTH) \
	  --m7-strap-clearance $(FC_M7_STRAP_CLEARANCE) \
	  --bump-pitch $(FC_BUMP_PITCH) --bump-pad $(FC_BUMP_PAD) --out $(FC_FLOORPLAN)
	touch $@

# ---- Netlist import ------------------------------------------------------------------
# The netlist is an order-only prerequisite, named as synthesis names it, so
# that a clean checkout synthesizes before it places.
$(eval $(call fc_stamp,$(FC_STAMPS)/import.sha,\
  $(FC_NETLIST) $(FC_SDC) $(FC_CONFIG),$(FC_SETTINGS),\
  $(FC_STAMPS)/tile.done $(patsubst $(CURDIR)/%,%,$(FC_NETLIST))))

$(FC_STAMPS)/import.done: $(FC_STAMPS)/import.sha $(FC_STAMPS)/tile.sha $(FC_STAMPS)/floorplan_data.done
	$(FC_ORFS) do-yosys do-1_synth
	touch $@

# ---- Floorplan -----------------------------------------------------------------------
FC_FLOORPLAN_SCRIPTS := $(addprefix $(FC_ROOT)/flow/core/,tracks.tcl pins.tcl macros.tcl pdn.tcl pdn_post.tcl \
                        bumps.tcl) \
                        $(FC_ROOT)/flow/scan_swap.tcl

$(eval $(call fc_stamp,$(FC_STAMPS)/floorplan.sha,\
  $(FC_RESULTS)/1_synth.odb $(FC_FLOORPLAN)/floorplan.tcl $(FC_FLOORPLAN)/floorplan.mk \
  $(FC_FLOORPLAN)/pins.txt $(FC_FLOORPLAN_SCRIPTS) $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/import.done))

$(FC_STAMPS)/floorplan.done: $(FC_STAMPS)/floorplan.sha
	$(FC_ORFS) do-floorplan
	touch $@

# ---- Placement -----------------------------------------------------------------------
FC_PLACE_SCRIPTS := $(addprefix $(FC_ROOT)/flow/core/,first_place.tcl regions.tcl scan_stitch.tcl \
                    slots.tcl port_buffers.tcl repeaters.tcl fanout_trees.tcl release_trees.tcl \
                    repair_limits.tcl clamp_tree.tcl)

# Global placement ends with the checks that CI makes on the top: every
# endpoint constrained and every constraint matching something in each
# sign-off mode, the tiles legal, every supply pin on its supply, and the scan
# chain ends that the functional modes' exceptions rely on.
$(eval $(call fc_stamp,$(FC_STAMPS)/place_gp.sha,\
  $(FC_RESULTS)/2_floorplan.odb $(FC_RESULTS)/2_floorplan.sdc $(FC_SDC) $(FC_PLACE_SCRIPTS) \
  $(FC_ROOT)/flow/core/check_placed.tcl $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/floorplan.done))

$(FC_STAMPS)/place_gp.done: $(FC_STAMPS)/place_gp.sha
	$(FC_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(foreach mode,func func_sw_off shift,\
	  $(FC_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$(mode) \
	    FC_MODE=$(mode) &&) true
	touch $@

# Timing is repaired once the cells are legal, and that result is the placed
# design that the clock tree starts from.
$(eval $(call fc_stamp,$(FC_STAMPS)/place.sha,\
  $(FC_RESULTS)/3_3_place_gp.odb $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/place_gp.done))

$(FC_STAMPS)/place.done: $(FC_STAMPS)/place.sha
	$(FC_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(FC_RESULTS)/3_6_place_repair_timing.odb $(FC_RESULTS)/3_place.odb
	touch $@

# ---- Placed reports, DEF and picture ---------------------------------------------------
FC_REPORT_SCRIPTS := $(addprefix $(FC_ROOT)/flow/core/,report_place.tcl report_modes.tcl paths.py picture.tcl)

$(eval $(call fc_stamp,$(FC_STAMPS)/report.sha,\
  $(FC_RESULTS)/3_place.odb $(FC_RESULTS)/3_place.sdc $(FC_SDC) $(FC_REPORT_SCRIPTS) $(FC_CONFIG),\
  $(FC_SETTINGS),$(FC_STAMPS)/place.done))

$(FC_STAMPS)/report.done: $(FC_STAMPS)/report.sha
	$(FC_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(PYTHON) $(FC_ROOT)/flow/core/paths.py $(FC_REPORTS)/3_worst_paths.rpt > $(FC_REPORTS)/3_path_causes.rpt
	$(foreach mode,func func_sw_off shift,\
	  $(FC_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=3_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=3_place &&) true
	$(PYTHON) $(FC_ROOT)/flow/core/paths.py $(FC_REPORTS)/3_place_timing_func.rpt > $(FC_REPORTS)/3_path_causes_func.rpt
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FC_RESULTS)/3_place.def FC_IMAGE=$(FC_WORK)/xbar_core_placed.png FC_IMAGE_WIDTH=1200 \
	  FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

# ---- Clock tree ----------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one from here on
FC_LATE = CORNERS="slow fast"

$(eval $(call fc_stamp,$(FC_STAMPS)/cts.sha,\
  $(FC_RESULTS)/3_place.odb $(FC_RESULTS)/3_place.sdc $(FC_SDC) \
  $(addprefix $(FC_ROOT)/flow/core/,clock_roots.tcl clock_trunk.tcl clock_taps.tcl tile_clock.tcl port_clock.tcl \
  post_cts.tcl repair_limits.tcl slots.tcl report_modes.tcl) $(FC_KEEP_TREE_TCL) \
  $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/place.done))

$(FC_STAMPS)/cts.done: $(FC_STAMPS)/cts.sha
	$(FC_ORFS) $(FC_LATE) do-cts
	$(foreach mode,func func_sw_off shift,\
	  $(FC_ORFS) $(FC_LATE) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=4_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=4_cts &&) true
	touch $@

# ---- Routing ---------------------------------------------------------------------------
$(eval $(call fc_stamp,$(FC_STAMPS)/route.sha,\
  $(FC_RESULTS)/4_cts.odb $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/cts.done))

$(FC_STAMPS)/route.done: $(FC_STAMPS)/route.sha
	$(FC_ORFS) $(FC_LATE) do-route
	touch $@

# ---- Final database, GDS and reports ---------------------------------------------------
$(eval $(call fc_stamp,$(FC_STAMPS)/final.sha,\
  $(FC_RESULTS)/5_route.odb $(FC_SDC) $(FC_REPORT_SCRIPTS) $(FC_CONFIG),$(FC_SETTINGS),$(FC_STAMPS)/route.done))

$(FC_STAMPS)/final.done: $(FC_STAMPS)/final.sha
	$(FC_ORFS) $(FC_LATE) do-finish
	$(FC_ORFS) $(FC_LATE) do-gds
	$(foreach mode,func func_sw_off shift,\
	  $(FC_ORFS) $(FC_LATE) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=6_final &&) true
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FC_RESULTS)/6_final.def FC_IMAGE=$(FC_WORK)/xbar_core_routed.png FC_IMAGE_WIDTH=1200 \
	  FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

# ---- Routed ECO ------------------------------------------------------------------------
# Tile clock pins and setup judged on the routed extraction, then the top is
# routed again from those edits, with repair at global routing, into a flow
# variant of its own. Its final database is the one that sign-off reads.
FC_ECO_RESULTS     := $(FC_WORK)/results/asap7/xbar_core/eco
FC_ECO_HOLD_MARGIN := 10

# Margins of the repair after the new global route, in ps. The lane nets stay
# out of repair, so the small hold margin costs no strip room. A margin of
# 15 ps ran out of rows on the lane outputs.
FC_ECO_HOLD_REPAIR  := 5
FC_ECO_SETUP_REPAIR := 60

# Hold buffers also come out of paths below this setup slack (ps) at the
# slow corner, sign-off's goal of 50 ps and 10 ps for the extraction
FC_ECO_SETUP_GOAL := 60
FC_ECO_ORFS         = $(FC_ORFS) $(FC_LATE) FLOW_VARIANT=eco

# The detailed route still takes a few ps of hold from some scan paths of the
# scheduler at the slow corner. The last step puts a delay cell in front of
# each register input within this margin (ps) at either corner, if its setup
# slack at the slow corner has the room, and routes only those nets again.
FC_HOLD_ECO_MARGIN     := 10
FC_HOLD_ECO_SETUP_ROOM := 80
FC_HOLD_ECO_CELL       := HB1xp67_ASAP7_75t_R

# A miss deeper than one cell's delay at the fast corner (ps) gets as many
# cells as it needs, up to four. The tile clock moves of the ECO left scan
# paths of the scheduler 25 ps short, and one cell took them to -11 ps.
FC_HOLD_ECO_STEP       := 12

# The same step swaps each buffer whose load pins come within this margin
# (ps) of their slew limit at the slow corner for one of twice the drive. The
# reroute left one lone wire 21 ps over the limit in sign-off.
FC_HOLD_ECO_SLEW_MARGIN := 30

# SLVT cells then go back to LVT wherever every setup path through them keeps
# this slack (ps) at the slow corner. Sign-off's goal is 50 ps, and it read
# the top's routed slack within 4 ps of the flow's in release 1.2.
FC_VT_RECOVER_MARGIN := 60

$(eval $(call fc_stamp,$(FC_STAMPS)/eco.sha,\
  $(FC_RESULTS)/6_final.odb $(FC_RESULTS)/6_final.spef $(FC_RESULTS)/4_cts.sdc $(FC_SDC) \
  $(FC_ROOT)/flow/core/eco.tcl $(FC_ROOT)/flow/core/eco_hold.tcl $(FC_ROOT)/flow/core/eco_vt.tcl \
  $(FC_ROOT)/flow/vt_recover.tcl $(FC_REPORT_SCRIPTS) $(FC_CONFIG),$(FC_SETTINGS) \
  $(FC_ECO_HOLD_MARGIN) $(FC_ECO_HOLD_REPAIR) $(FC_ECO_SETUP_REPAIR) $(FC_ECO_SETUP_GOAL) $(FC_HOLD_ECO_MARGIN) $(FC_HOLD_ECO_SETUP_ROOM) \
  $(FC_HOLD_ECO_CELL) $(FC_HOLD_ECO_STEP) $(FC_HOLD_ECO_SLEW_MARGIN) $(FC_VT_RECOVER_MARGIN),$(FC_STAMPS)/final.done))

$(FC_STAMPS)/eco.done: $(FC_STAMPS)/eco.sha
	@mkdir -p $(FC_ECO_RESULTS)
	cp $(FC_RESULTS)/4_cts.sdc $(FC_ECO_RESULTS)/4_cts.sdc
	$(FC_ECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  FC_ECO_SOURCE=$(FC_RESULTS) FC_ECO_HOLD_MARGIN=$(FC_ECO_HOLD_MARGIN) FC_ECO_SETUP_GOAL=$(FC_ECO_SETUP_GOAL)
	$(FC_ECO_ORFS) HOLD_SLACK_MARGIN=$(FC_ECO_HOLD_REPAIR) SETUP_SLACK_MARGIN=$(FC_ECO_SETUP_REPAIR) do-route
	$(FC_ECO_ORFS) do-finish
	$(FC_ECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco \
	  FC_HOLD_ECO_MARGIN=$(FC_HOLD_ECO_MARGIN) FC_HOLD_ECO_SETUP_ROOM=$(FC_HOLD_ECO_SETUP_ROOM) \
	  FC_HOLD_ECO_CELL=$(FC_HOLD_ECO_CELL) FC_HOLD_ECO_STEP=$(FC_HOLD_ECO_STEP) \
	  FC_HOLD_ECO_SLEW_MARGIN=$(FC_HOLD_ECO_SLEW_MARGIN)
	$(FC_ECO_ORFS) do-finish
	$(FC_ECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_eco \
	  FC_VT_RECOVER_MARGIN=$(FC_VT_RECOVER_MARGIN)
	$(FC_ECO_ORFS) do-finish
	$(FC_ECO_ORFS) do-gds
	$(foreach mode,func func_sw_off shift,\
	  $(FC_ECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=6_final &&) true
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FC_ECO_RESULTS)/6_final.def FC_IMAGE=$(FC_WORK)/xbar_core_eco.png FC_IMAGE_WIDTH=1200 \
	  FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

# ---- Targets -------------------------------------------------------------------------
.PHONY: core-floorplan core-place-gp core-place core-place-report core-cts core-route core-final core-eco
core-floorplan:    $(FC_STAMPS)/floorplan.done
core-place-gp:     $(FC_STAMPS)/place_gp.done
core-place:        $(FC_STAMPS)/place.done
core-place-report: $(FC_STAMPS)/report.done
core-cts:          $(FC_STAMPS)/cts.done
core-route:        $(FC_STAMPS)/route.done
core-final:        $(FC_STAMPS)/final.done
core-eco:          $(FC_STAMPS)/eco.done
