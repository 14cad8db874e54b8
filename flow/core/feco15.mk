# =============================================================================
# feco15.mk   Error port ECO on release 1.4's routed top
# =============================================================================

# The stage follows feco.mk with release 1.4 as its start: release 1.4's
# routed top, and the netlist of release 1.4's patched sources as the old
# synthesis, so that only the cones that release 1.5's patches change come in.

# ---- Synthesis of release 1.5's sources ----------------------------------------------
FECO15_SYNTH_DIR := $(BUILD)/synth_eco15/xbar_core
FECO15_FILES     := $(addprefix $(ECO15_SRC)/,$(CORE_FILES))

$(FECO15_SYNTH_DIR)/inputs.sha: eco15-src FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(SYNTH_SCRIPTS) constraints/xbar_core.sdc $(FECO15_FILES) \
	    --text "$(SYNTH_VERSION)" --text "libraries $(notdir $(KIT_LIBS_SS))" --text "boxes $(SYNTH_BOXES_xbar_core)"

$(FECO15_SYNTH_DIR)/synth.v: $(FECO15_SYNTH_DIR)/inputs.sha
	@echo "synthesis of release 1.5's xbar_core"
	@$(SYNTH) xbar_core $(@D) constraints/xbar_core.sdc $(SYNTH_BOXES_xbar_core) -- $(FECO15_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_categories.py $(@D)/synth.v --macro xbar_tile --json $(@D)/categories.json \
	    --max-slvt-pct 28 | tee $(@D)/categories.txt

.PHONY: synth-feco15
synth-feco15: $(FECO15_SYNTH_DIR)/synth.v

# ---- Routed ECO ----------------------------------------------------------------------
FECO15_START    := $(FECO_RESULTS)
FECO15_RESULTS  := $(FC_WORK)/results/asap7/xbar_core/feco15
FECO15_REPORTS  := $(FC_WORK)/reports/asap7/xbar_core/feco15
FECO15_LOGS     := $(FC_WORK)/logs/asap7/xbar_core/feco15
FECO15_OLD_SYNTH = $(FECO_NETLIST)
FECO15_NETLIST   = $(FECO15_SYNTH_DIR)/synth.v
FECO15_ORFS      = $(FC_ORFS) $(FC_LATE) FLOW_VARIANT=feco15

# New cells and nets take this prefix, apart from the token ECO's
FECO15_PREFIX := feco15

# New leaf buffers for the new flops: at most 16 flops each, grouped within
# 30 um. Five synchronizer chains of three fit one leaf.
FECO15_LEAF_LIMIT := 16
FECO15_LEAF_REACH := 30

# Setup slack (ps) that the routed repair aims for. Sign-off's goal is 50 ps,
# and the flow's own timing, which leaves scan_en free, reads paths from it
# that sign-off's func modes hold constant. At release 1.4's 60 ps the repair
# changed about 1,400 cells of the start for no gain.
FECO15_SETUP_MARGIN := 50

$(eval $(call fc_stamp,$(FC_STAMPS)/feco15.sha,\
  $(FECO15_START)/6_final.odb $(FECO15_START)/6_final.sdc $(FECO15_START)/6_final.v $(FECO15_OLD_SYNTH) \
  $(FECO15_NETLIST) $(FC_SDC) $(FECO_SCRIPTS) $(FC_REPORT_SCRIPTS) $(FC_ROOT)/flow/core/feco15.mk $(FC_CONFIG),\
  $(FC_SETTINGS) $(FECO15_PREFIX) $(FECO15_LEAF_LIMIT) $(FECO15_LEAF_REACH) $(FECO_CONE_SETUP_MARGIN) $(FECO15_SETUP_MARGIN) \
  $(FC_HOLD_ECO_MARGIN) $(FC_HOLD_ECO_SETUP_ROOM) $(FC_HOLD_ECO_CELL) $(FC_HOLD_ECO_STEP) $(FC_HOLD_ECO_SLEW_MARGIN),\
  $(FC_STAMPS)/feco.done $(FECO15_NETLIST)))

$(FC_STAMPS)/feco15.done: $(FC_STAMPS)/feco15.sha
	@mkdir -p $(FECO15_RESULTS) $(FECO15_REPORTS)
	$(PYTHON) $(FC_ROOT)/scripts/feco_cones.py $(FECO15_OLD_SYNTH) $(FECO15_NETLIST) --layout $(FECO15_START)/6_final.v \
	  $(addprefix --liberty ,$(KIT_LIBS_SS)) --macro-lef $(FC_TILE_VIEWS)/xbar_tile.lef --hold scan_en=0 \
	  --patch $(FECO15_RESULTS)/feco.patch --report $(FECO15_REPORTS)/feco_cones.rpt
	cp $(FECO15_START)/6_final.sdc $(FECO15_RESULTS)/5_route.sdc
	$(FECO15_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_patch.tcl RUN_LOG_NAME_STEM=5_1_feco_patch \
	  FECO_SOURCE=$(FECO15_START) FECO_PATCH=$(FECO15_RESULTS)/feco.patch FECO_PREFIX=$(FECO15_PREFIX) FECO_LEAF_LIMIT=$(FECO15_LEAF_LIMIT) \
	  FECO_LEAF_REACH=$(FECO15_LEAF_REACH) \
	  FECO_CONE_SETUP_MARGIN=$(FECO_CONE_SETUP_MARGIN)
	$(FECO15_ORFS) do-finish
	cp $(FECO15_RESULTS)/6_final.odb $(FECO15_RESULTS)/5_4_feco_routed.odb
	$(FECO15_ORFS) run RUN_SCRIPT=$(FC_FECO_SETUP_TCL) RUN_LOG_NAME_STEM=5_5_feco_setup \
	  FECO_SETUP_MARGIN=$(FECO15_SETUP_MARGIN)
	$(FECO15_ORFS) do-finish
	cp $(FECO15_RESULTS)/6_final.odb $(FECO15_RESULTS)/5_5_feco_setup.odb
	$(FECO15_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco \
	  FC_HOLD_ECO_MARGIN=$(FC_HOLD_ECO_MARGIN) FC_HOLD_ECO_SETUP_ROOM=$(FC_HOLD_ECO_SETUP_ROOM) \
	  FC_HOLD_ECO_CELL=$(FC_HOLD_ECO_CELL) FC_HOLD_ECO_STEP=$(FC_HOLD_ECO_STEP) \
	  FC_HOLD_ECO_SLEW_MARGIN=$(FC_HOLD_ECO_SLEW_MARGIN)
	$(FECO15_ORFS) do-finish
	$(FECO15_ORFS) do-gds
	$(foreach mode,func func_sw_off shift,\
	  $(FECO15_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=6_final &&) true
	$(FECO15_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_start \
	  FECO_DATABASE=$(FECO15_START)/6_final.odb FECO_CELLS=$(FECO15_REPORTS)/cells_start.txt
	$(FECO15_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_final \
	  FECO_DATABASE=$(FECO15_RESULTS)/6_final.odb FECO_CELLS=$(FECO15_REPORTS)/cells_final.txt
	$(PYTHON) $(FC_ROOT)/scripts/feco_compare.py $(FECO15_REPORTS)/cells_start.txt $(FECO15_REPORTS)/cells_final.txt \
	  --cones $(FECO15_REPORTS)/feco_cones.rpt \
	  --logs $(FECO15_LOGS)/6_feco_cells_start.log $(FECO15_LOGS)/6_feco_cells_final.log \
	  --table $(FECO15_REPORTS)/feco_cells.rpt \
	  --except $(FECO15_REPORTS)/feco_except.txt
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FECO15_RESULTS)/6_final.def FC_IMAGE=$(FC_WORK)/xbar_core_feco15.png \
	  FC_IMAGE_WIDTH=1200 FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

.PHONY: core-feco15
core-feco15: $(FC_STAMPS)/feco15.done

# ---- Equivalence -----------------------------------------------------------------------
# The final netlist against release 1.5's sources, with their synthesis
# stages as hints
EQ_FECO15_DIR       := $(shell mkdir -p $(BUILD)/eq && cd $(BUILD)/eq && pwd -P)/xbar_core_feco15
FECO15_FINAL_NETLIST = $(FECO15_RESULTS)/6_final.v

.PHONY: eq-core-feco15
eq-core-feco15: $(EQ_FECO15_DIR)/equivalent

$(EQ_FECO15_DIR)/inputs.sha: $(FECO15_FINAL_NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(FECO15_FINAL_NETLIST) $(FECO15_FILES) $(EQ_JOB_core) \
	    $(FECO15_SYNTH_DIR)/inputs.sha --text "$(EQ_VERSION)"

$(EQ_FECO15_DIR)/equivalent: $(EQ_FECO15_DIR)/inputs.sha $(FECO15_NETLIST)
	@rm -rf $(EQ_FECO15_DIR)/in $@
	@mkdir -p $(EQ_FECO15_DIR)/in/lib
	@for lib in $(KIT_LIBS_SS); do \
	    name=$$(basename $$lib .gz); \
	    gzip -dcf $$lib > $(EQ_FECO15_DIR)/in/lib/$$name; \
	done
	$(EQ_REFERENCE) --top xbar_core --blackbox xbar_tile \
	    $(addprefix --lib $(EQ_FECO15_DIR)/in/lib/,$(notdir $(KIT_LIBS_SS:.gz=))) \
	    --findings $(EQ_FECO15_DIR)/in/findings.txt -o $(EQ_FECO15_DIR)/in/ref.v $(FECO15_FILES) \
	    > $(EQ_FECO15_DIR)/reference.log 2>&1 || { cat $(EQ_FECO15_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(FECO15_FINAL_NETLIST) xbar_core scan_out > $(EQ_FECO15_DIR)/in/net.v
	cp -r $(FECO15_SYNTH_DIR)/stages $(EQ_FECO15_DIR)/in/stages
	cp $(EQ_JOB_core) $(EQ_FECO15_DIR)/job.yaml
	cd $(EQ_FECO15_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence check of the ECO failed ($$status)"; exit 1; }
	@grep -h "Verdict" $(EQ_FECO15_DIR)/run.log | tail -1
	@touch $@

# ---- Frozen table ----------------------------------------------------------------------
# Written from the stage's cell tables, and committed
.PHONY: frozen-except15
frozen-except15:
	$(PYTHON) scripts/frozen_except.py $(FECO15_REPORTS)/cells_start.txt $(FECO15_REPORTS)/cells_final.txt \
	  --file xbar_core_eco15_frozen.toml --title "Cells that the error port ECO changed" \
	  --stage core-feco15 --target frozen-except15 --reason "$(FECO15_FROZEN_REASON)" \
	  > signoff/xbar_core_eco15_frozen.toml.new
	mv signoff/xbar_core_eco15_frozen.toml.new signoff/xbar_core_eco15_frozen.toml

FECO15_FROZEN_REASON := The ECO replaces the error port clear of the ring node and the error counters \
  and adds a register stage on the parity pulses of planes 6 and 7, with new flops on the clock leaves of \
  the error counters and the ring node. Repair adds buffers and resizes or moves cells of release 1.4 on \
  those paths, and the swept gates of the old cones and the port clear flops are removed. Each name comes \
  from the ECO stage's comparison of its final database with release 1.4's.
