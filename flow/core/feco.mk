# =============================================================================
# feco.mk   Functional ECO of the routed top
# =============================================================================

# ---- Synthesis of the patched sources ------------------------------------------------
# The patched RTL is synthesized with the script, options and constraints of
# the top's own synthesis, so that the cones of unchanged registers come out
# exactly as in release 1.3's netlist.
FECO_SYNTH_DIR := $(BUILD)/synth_eco/xbar_core
FECO_FILES     := $(addprefix $(ECO_SRC)/,$(CORE_FILES))

$(FECO_SYNTH_DIR)/inputs.sha: eco-src FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(SYNTH_SCRIPTS) constraints/xbar_core.sdc $(FECO_FILES) \
	    --text "$(SYNTH_VERSION)" --text "libraries $(notdir $(KIT_LIBS_SS))" --text "boxes $(SYNTH_BOXES_xbar_core)"

$(FECO_SYNTH_DIR)/synth.v: $(FECO_SYNTH_DIR)/inputs.sha
	@echo "synthesis of the patched xbar_core"
	@$(SYNTH) xbar_core $(@D) constraints/xbar_core.sdc $(SYNTH_BOXES_xbar_core) -- $(FECO_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_categories.py $(@D)/synth.v --macro xbar_tile --json $(@D)/categories.json \
	    --max-slvt-pct 28 | tee $(@D)/categories.txt

.PHONY: synth-feco
synth-feco: $(FECO_SYNTH_DIR)/synth.v

# ---- Routed functional ECO -------------------------------------------------------------
# The stage starts from release 1.3's routed top and the patched netlist
# alone, so that nothing upstream of the routed ECO is rebuilt. The changed
# registers' cones come in from the patched netlist, the dead gates go, only
# the new cells are legalized and only the touched nets are routed again.
# Hold is then mended by the routed ECO's last step, with its settings.
FECO_START    := $(FC_ECO_RESULTS)
FECO_RESULTS  := $(FC_WORK)/results/asap7/xbar_core/feco
FECO_REPORTS  := $(FC_WORK)/reports/asap7/xbar_core/feco
FECO_OLD_SYNTH = $(BUILD)/synth/xbar_core/synth.v
FECO_NETLIST   = $(FECO_SYNTH_DIR)/synth.v
FECO_ORFS      = $(FC_ORFS) $(FC_LATE) FLOW_VARIANT=feco

# Setup slack (ps) that the routed repair aims for at the slow corner:
# sign-off's goal of 50 ps and 10 ps for the extraction, as in the routed ECO
FECO_SETUP_MARGIN := 60

# Registers taken as changed although their cones are equal, as patterns.
# This serves to try the stage on cones that the patch does not touch.
FECO_FORCE ?=

# Setup margin (ns) of the new cones' repair on placement estimates, with
# room for what routing takes from them
FECO_CONE_SETUP_MARGIN := 0.080

FECO_SCRIPTS := $(addprefix $(FC_ROOT)/flow/core/,feco_patch.tcl feco_cells.tcl eco_hold.tcl) $(FC_FECO_SETUP_TCL) \
                $(FC_ROOT)/scripts/feco_cones.py $(FC_ROOT)/scripts/feco_compare.py

$(eval $(call fc_stamp,$(FC_STAMPS)/feco.sha,\
  $(FECO_START)/6_final.odb $(FECO_START)/6_final.sdc $(FECO_START)/6_final.v $(FECO_OLD_SYNTH) $(FECO_NETLIST) $(FC_SDC) \
  $(FECO_SCRIPTS) $(FC_REPORT_SCRIPTS) $(FC_ROOT)/flow/core/feco.mk $(FC_CONFIG),$(FC_SETTINGS) $(FECO_FORCE) $(FECO_CONE_SETUP_MARGIN) $(FECO_SETUP_MARGIN) \
  $(FC_HOLD_ECO_MARGIN) $(FC_HOLD_ECO_SETUP_ROOM) $(FC_HOLD_ECO_CELL) $(FC_HOLD_ECO_STEP) $(FC_HOLD_ECO_SLEW_MARGIN),\
  $(FECO_NETLIST)))

$(FC_STAMPS)/feco.done: $(FC_STAMPS)/feco.sha
	@mkdir -p $(FECO_RESULTS) $(FECO_REPORTS)
	$(PYTHON) $(FC_ROOT)/scripts/feco_cones.py $(FECO_OLD_SYNTH) $(FECO_NETLIST) --layout $(FECO_START)/6_final.v \
	  $(addprefix --liberty ,$(KIT_LIBS_SS)) --macro-lef $(FC_TILE_VIEWS)/xbar_tile.lef --hold scan_en=0 \
	  $(addprefix --force ,$(FECO_FORCE)) \
	  --patch $(FECO_RESULTS)/feco.patch --report $(FECO_REPORTS)/feco_cones.rpt
	cp $(FECO_START)/6_final.sdc $(FECO_RESULTS)/5_route.sdc
	$(FECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_patch.tcl RUN_LOG_NAME_STEM=5_1_feco_patch \
	  FECO_SOURCE=$(FECO_START) FECO_PATCH=$(FECO_RESULTS)/feco.patch FECO_CONE_SETUP_MARGIN=$(FECO_CONE_SETUP_MARGIN)
	$(FECO_ORFS) do-finish
	cp $(FECO_RESULTS)/6_final.odb $(FECO_RESULTS)/5_4_feco_routed.odb
	$(FECO_ORFS) run RUN_SCRIPT=$(FC_FECO_SETUP_TCL) RUN_LOG_NAME_STEM=5_5_feco_setup \
	  FECO_SETUP_MARGIN=$(FECO_SETUP_MARGIN)
	$(FECO_ORFS) do-finish
	cp $(FECO_RESULTS)/6_final.odb $(FECO_RESULTS)/5_5_feco_setup.odb
	$(FECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco \
	  FC_HOLD_ECO_MARGIN=$(FC_HOLD_ECO_MARGIN) FC_HOLD_ECO_SETUP_ROOM=$(FC_HOLD_ECO_SETUP_ROOM) \
	  FC_HOLD_ECO_CELL=$(FC_HOLD_ECO_CELL) FC_HOLD_ECO_STEP=$(FC_HOLD_ECO_STEP) \
	  FC_HOLD_ECO_SLEW_MARGIN=$(FC_HOLD_ECO_SLEW_MARGIN)
	$(FECO_ORFS) do-finish
	$(FECO_ORFS) do-gds
	$(foreach mode,func func_sw_off shift,\
	  $(FECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$(mode) \
	    FC_MODE=$(mode) FC_STAGE=6_final &&) true
	$(FECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_start \
	  FECO_DATABASE=$(FECO_START)/6_final.odb FECO_CELLS=$(FECO_REPORTS)/cells_start.txt
	$(FECO_ORFS) run RUN_SCRIPT=$(FC_ROOT)/flow/core/feco_cells.tcl RUN_LOG_NAME_STEM=6_feco_cells_final \
	  FECO_DATABASE=$(FECO_RESULTS)/6_final.odb FECO_CELLS=$(FECO_REPORTS)/cells_final.txt
	$(PYTHON) $(FC_ROOT)/scripts/feco_compare.py $(FECO_REPORTS)/cells_start.txt $(FECO_REPORTS)/cells_final.txt \
	  --cones $(FECO_REPORTS)/feco_cones.rpt \
	  --logs $(FC_WORK)/logs/asap7/xbar_core/feco/6_feco_cells_start.log $(FC_WORK)/logs/asap7/xbar_core/feco/6_feco_cells_final.log \
	  --table $(FECO_REPORTS)/feco_cells.rpt \
	  --except $(FECO_REPORTS)/feco_except.txt
	QT_QPA_PLATFORM=offscreen FC_DEF=$(FECO_RESULTS)/6_final.def FC_IMAGE=$(FC_WORK)/xbar_core_feco.png FC_IMAGE_WIDTH=1200 \
	  FC_LEFS="$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) $(FC_TILE_VIEWS)/xbar_tile.lef" \
	  $(FC_VIEWER) -exit -no_init -threads $(FC_CORES) $(FC_ROOT)/flow/core/picture.tcl
	touch $@

.PHONY: core-feco
core-feco: $(FC_STAMPS)/feco.done

# ---- Equivalence of the ECO ----------------------------------------------------------
# The ECO's final netlist against the patched RTL, run as the routed top's
# check is, with the patched synthesis stages as hints
EQ_FECO_DIR     := $(shell mkdir -p $(BUILD)/eq && cd $(BUILD)/eq && pwd -P)/xbar_core_feco
FECO_FINAL_NETLIST = $(FECO_RESULTS)/6_final.v

.PHONY: eq-core-feco
eq-core-feco: $(EQ_FECO_DIR)/equivalent

$(EQ_FECO_DIR)/inputs.sha: $(FECO_FINAL_NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(FECO_FINAL_NETLIST) $(FECO_FILES) $(EQ_JOB_core) \
	    $(FECO_SYNTH_DIR)/inputs.sha --text "$(EQ_VERSION)"

$(EQ_FECO_DIR)/equivalent: $(EQ_FECO_DIR)/inputs.sha $(FECO_NETLIST)
	@rm -rf $(EQ_FECO_DIR)/in $@
	@mkdir -p $(EQ_FECO_DIR)/in/lib
	@for lib in $(KIT_LIBS_SS); do \
	    name=$$(basename $$lib .gz); \
	    gzip -dcf $$lib > $(EQ_FECO_DIR)/in/lib/$$name; \
	done
	$(EQ_REFERENCE) --top xbar_core --blackbox xbar_tile \
	    $(addprefix --lib $(EQ_FECO_DIR)/in/lib/,$(notdir $(KIT_LIBS_SS:.gz=))) \
	    --findings $(EQ_FECO_DIR)/in/findings.txt -o $(EQ_FECO_DIR)/in/ref.v $(FECO_FILES) \
	    > $(EQ_FECO_DIR)/reference.log 2>&1 || { cat $(EQ_FECO_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(FECO_FINAL_NETLIST) xbar_core scan_out > $(EQ_FECO_DIR)/in/net.v
	cp -r $(FECO_SYNTH_DIR)/stages $(EQ_FECO_DIR)/in/stages
	cp $(EQ_JOB_core) $(EQ_FECO_DIR)/job.yaml
	cd $(EQ_FECO_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence check of the ECO failed ($$status)"; exit 1; }
	@grep -h "Verdict" $(EQ_FECO_DIR)/run.log | tail -1
	@touch $@
