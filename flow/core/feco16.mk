# =============================================================================
# feco16.mk   Scan ECO on release 1.5's routed top
# =============================================================================

# The ECO stage of feco.mk with scan on, started from release 1.5's routed
# top. Release 1.5's netlist is both the old and the new synthesis, so the
# patch holds no cone, and the stage swaps every flop that is no scan flop,
# apart from the reset synchronizers' flops, for its scan twin and stitches
# it into a chain of its own clock domain. The netlist is then proved equal
# to release 1.5's sources.
FECO16_START    := $(FECO15_RESULTS)
FECO16_RESULTS  := $(FC_WORK)/results/asap7/xbar_core/feco16
FECO16_REPORTS  := $(FC_WORK)/reports/asap7/xbar_core/feco16
FECO16_LOGS     := $(FC_WORK)/logs/asap7/xbar_core/feco16
FECO16_NETLIST   = $(FECO15_NETLIST)
FECO16_ORFS      = $(FC_ORFS) $(FC_LATE) FLOW_VARIANT=feco16

# New cells and nets take this prefix
FECO16_PREFIX := feco16

# Scan twins of the flop masters, as in the top's own scan insertion, and the
# flops that stay off the chains: the reset synchronizers, which test_mode
# bypasses (Specification, section Test)
FECO16_SCAN_MAP  := $(FC_SCAN_MAP)
FECO16_SCAN_KEEP := *u_reset_sync*

# Setup slack (ps) that the routed repair aims for, as in release 1.5
FECO16_SETUP_MARGIN := 50

$(eval $(call fc_stamp,$(FC_STAMPS)/feco16.sha,\
  $(FECO16_START)/6_final.odb $(FECO16_START)/6_final.sdc $(FECO16_START)/6_final.v \
  $(FECO16_NETLIST) $(FC_SDC) $(FECO_SCRIPTS) $(FC_REPORT_SCRIPTS) $(FC_ROOT)/flow/core/feco16.mk $(FC_CONFIG),\
  $(FC_SETTINGS) $(FECO16_PREFIX) $(FECO16_SCAN_MAP) $(FECO16_SCAN_KEEP) $(FECO_CONE_SETUP_MARGIN) $(FECO16_SETUP_MARGIN) \
  $(FC_HOLD_ECO_MARGIN) $(FC_HOLD_ECO_SETUP_ROOM) $(FC_HOLD_ECO_CELL) $(FC_HOLD_ECO_STEP) $(FC_HOLD_ECO_SLEW_MARGIN),\
  $(FC_STAMPS)/feco15.done $(FECO16_NETLIST)))

$(FC_STAMPS)/feco16.done: $(FC_STAMPS)/feco16.sha
	@mkdir -p $(FECO16_RESULTS) $(FECO16_REPORTS)
	$(PYTHON) $(FC_ROOT)/scripts/feco_cones.py $(FECO16_NETLIST) $(FECO16_NETLIST) --layout $(FECO16_START)/6_final.v \
	  $(addprefix --liberty ,$(KIT_LIBS_SS)) --macro-lef $(FC_TILE_VIEWS)/xbar_tile.lef --hold scan_en=0 \
	  --patch $(FECO16_RESULTS)/feco.patch --report $(FECO16_REPORTS)/feco_cones.rpt
	cp $(FECO16_START)/6_final.sdc $(FECO16_RESULTS)/5_route.sdc
	$(FECO16_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_patch.tcl RUN_LOG_NAME_STEM=5_1_feco_patch \
	  FECO_SOURCE=$(FECO16_START) FECO_PATCH=$(FECO16_RESULTS)/feco.patch FECO_PREFIX=$(FECO16_PREFIX) \
	  FECO_SCAN_MAP="$(FECO16_SCAN_MAP)" FECO_SCAN_KEEP="$(FECO16_SCAN_KEEP)" \
	  FECO_CONE_SETUP_MARGIN=$(FECO_CONE_SETUP_MARGIN)
	$(FECO16_ORFS) do-finish
	cp $(FECO16_RESULTS)/6_final.odb $(FECO16_RESULTS)/5_4_feco_routed.odb
	$(FECO16_ORFS) run RUN_SCRIPT=$(FC_FECO_SETUP_TCL) RUN_LOG_NAME_STEM=5_5_feco_setup \
	  FECO_SETUP_MARGIN=$(FECO16_SETUP_MARGIN)
	$(FECO16_ORFS) do-finish
	cp $(FECO16_RESULTS)/6_final.odb $(FECO16_RESULTS)/5_5_feco_setup.odb
	$(FECO16_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco \
	  FC_HOLD_ECO_MARGIN=$(FC_HOLD_ECO_MARGIN) FC_HOLD_ECO_SETUP_ROOM=$(FC_HOLD_ECO_SETUP_ROOM) \
	  FC_HOLD_ECO_CELL=$(FC_HOLD_ECO_CELL) FC_HOLD_ECO_STEP=$(FC_HOLD_ECO_STEP) \
	  FC_HOLD_ECO_SLEW_MARGIN=$(FC_HOLD_ECO_SLEW_MARGIN)
	$(FECO16_ORFS) do-finish
	$(FECO16_ORFS) do-gds
	$(foreach mode,func func_sw_off shift,\
	  $(FECO16_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=6_final &&) true
	$(FECO16_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_start \
	  FECO_DATABASE=$(FECO16_START)/6_final.odb FECO_CELLS=$(FECO16_REPORTS)/cells_start.txt
	$(FECO16_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_final \
	  FECO_DATABASE=$(FECO16_RESULTS)/6_final.odb FECO_CELLS=$(FECO16_REPORTS)/cells_final.txt
	$(PYTHON) $(FC_ROOT)/scripts/feco_compare.py $(FECO16_REPORTS)/cells_start.txt $(FECO16_REPORTS)/cells_final.txt \
	  --cones $(FECO16_REPORTS)/feco_cones.rpt \
	  --logs $(FECO16_LOGS)/6_feco_cells_start.log $(FECO16_LOGS)/6_feco_cells_final.log \
	  --table $(FECO16_REPORTS)/feco_cells.rpt \
	  --except $(FECO16_REPORTS)/feco_except.txt
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FECO16_RESULTS)/6_final.def FC_IMAGE=$(FC_WORK)/xbar_core_feco16.png \
	  FC_IMAGE_WIDTH=1200 FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

.PHONY: core-feco16
core-feco16: $(FC_STAMPS)/feco16.done

# ---- Equivalence -----------------------------------------------------------------------
# The final netlist against release 1.5's sources, with their synthesis
# stages as hints
EQ_FECO16_DIR       := $(shell mkdir -p $(BUILD)/eq && cd $(BUILD)/eq && pwd -P)/xbar_core_feco16
FECO16_FINAL_NETLIST = $(FECO16_RESULTS)/6_final.v

.PHONY: eq-core-feco16
eq-core-feco16: $(EQ_FECO16_DIR)/equivalent

$(EQ_FECO16_DIR)/inputs.sha: $(FECO16_FINAL_NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(FECO16_FINAL_NETLIST) $(FECO15_FILES) $(EQ_JOB_core) \
	    $(FECO15_SYNTH_DIR)/inputs.sha --text "$(EQ_VERSION)"

$(EQ_FECO16_DIR)/equivalent: $(EQ_FECO16_DIR)/inputs.sha $(FECO15_NETLIST)
	@rm -rf $(EQ_FECO16_DIR)/in $@
	@mkdir -p $(EQ_FECO16_DIR)/in/lib
	@for lib in $(KIT_LIBS_SS); do \
	    name=$$(basename $$lib .gz); \
	    gzip -dcf $$lib > $(EQ_FECO16_DIR)/in/lib/$$name; \
	done
	$(EQ_REFERENCE) --top xbar_core --blackbox xbar_tile \
	    $(addprefix --lib $(EQ_FECO16_DIR)/in/lib/,$(notdir $(KIT_LIBS_SS:.gz=))) \
	    --findings $(EQ_FECO16_DIR)/in/findings.txt -o $(EQ_FECO16_DIR)/in/ref.v $(FECO15_FILES) \
	    > $(EQ_FECO16_DIR)/reference.log 2>&1 || { cat $(EQ_FECO16_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(FECO16_FINAL_NETLIST) xbar_core scan_out > $(EQ_FECO16_DIR)/in/net.v
	cp -r $(FECO15_SYNTH_DIR)/stages $(EQ_FECO16_DIR)/in/stages
	cp $(EQ_JOB_core) $(EQ_FECO16_DIR)/job.yaml
	cd $(EQ_FECO16_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence check of the ECO failed ($$status)"; exit 1; }
	@grep -h "Verdict" $(EQ_FECO16_DIR)/run.log | tail -1
	@touch $@

# ---- Frozen table ----------------------------------------------------------------------
# Written from the stage's cell tables, and committed
.PHONY: frozen-except16
frozen-except16:
	$(PYTHON) scripts/frozen_except.py $(FECO16_REPORTS)/cells_start.txt $(FECO16_REPORTS)/cells_final.txt \
	  --file xbar_core_eco16_frozen.toml --title "Cells that the scan ECO changed" \
	  --stage core-feco16 --target frozen-except16 --reason "$(FECO16_FROZEN_REASON)" \
	  > signoff/xbar_core_eco16_frozen.toml.new
	mv signoff/xbar_core_eco16_frozen.toml.new signoff/xbar_core_eco16_frozen.toml

FECO16_FROZEN_REASON := The ECO swaps the flops of releases 1.4 and 1.5 that were on no scan chain for scan \
  flops in place and stitches each in front of the nearest chained scan flop of its clock domain, so that \
  these flops and their clock, scan and functional nets are laid again, with delay cells on the new scan hops. \
  The routed repair adds buffers and resizes or moves cells of release 1.5, on those paths and at pins near \
  their slew and load limits. Each name comes from the ECO stage's comparison of its final database with \
  release 1.5's.
