# ==============================================================================
# Makefile
# Builds, checks and sign-off of the switching core
# ==============================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD  := build
LEVELS := xbar_tile xbar_core

design_list = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json $(2))

TILE_FILES   := $(call design_list,xbar_tile,files)
CORE_FILES   := $(call design_list,xbar_core,files)
BENCH_FILES  := $(call design_list,xbar_core,bench-files)
BENCH_TOP    := $(call design_list,xbar_core,bench-top)
BENCH_PERIOD := $(call design_list,xbar_core,period)

# ------------------------------------------------------------------------------
# Interface to the flow
# ------------------------------------------------------------------------------

# What synthesis hands to placement
export TILE_NETLIST := $(CURDIR)/$(BUILD)/synth/xbar_tile/synth.v
export TILE_SDC     := $(CURDIR)/constraints/xbar_tile.sdc
export CORE_NETLIST := $(CURDIR)/$(BUILD)/synth/xbar_core/synth.v
export CORE_SDC     := $(CURDIR)/constraints/xbar_core.sdc

-include flow/flow.mk

# The project's own gate-level checks
include scripts/gate_sims.mk

# Flat timing across both levels and clocks at the port registers
include scripts/flat_timing.mk

# Power by cell group, hold buffers by path class and SLVT slack
include scripts/power_area.mk

# The top's layout flow places this netlist around the tile's views
FC_NETLIST := $(CORE_NETLIST)
FC_SDC     := $(CORE_SDC)
include flow/core/core.mk

# Views of both levels for chip integration
include flow/handoff.mk

# Patched sources of the functional ECO
include eco/eco.mk

# The project's own checks and the early run on the ECO's routed top
include scripts/eco_checks.mk

# Functional ECO of the routed top on the patched sources
include flow/core/feco.mk

# Release 1.5's ECO on release 1.4's routed top
include flow/core/feco15.mk

# Release 1.6's scan ECO on release 1.5's routed top
include flow/core/feco16.mk

# What the flow hands back. TILE_PLACE_TARGET runs the tile through global
# placement and leaves the stitched netlist and the placed DEF.
TILE_PLACE_TARGET   ?= tile-place-gp
TILE_PLACED_NETLIST ?= $(BUILD)/flow/xbar_tile/placed.v
TILE_PLACED_DEF     ?= $(BUILD)/flow/xbar_tile/placed.def
SIGNOFF_TARGETS     ?= tile-final tile-abstract tile-views core-eco
CORE_POWER_SOURCES  ?= $(BUILD)/flow_core/power/power_sources.toml
CHECK_FLOORPLAN     ?= scripts/check_floorplan.py
CHECK_FLOORPLAN_ARGS ?=

.PHONY: FORCE grid-study grid-plan lint sim sim-verilator sim-simulator sim-token model synth synth-tile synth-core cells \
        clean-synth eq-tile own-checks signoff-bench early early-tile early-core signoff signoff-1-3 signoff-1-4 signoff-1-5 \
        check-floorplan ci ci-tile ci-core-bench ci-core-early ci-eco16-bench ci-layout ir-runs ir-maps

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

lint:
	$(VERILATOR_LINT) --top-module xbar_tile scripts/kit_models.vlt $(KIT_MODEL_ARGS) $(TILE_FILES)
	$(VERILATOR_LINT) --top-module xbar_core scripts/kit_models.vlt $(KIT_MODEL_ARGS) $(CORE_FILES)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_DIR ?= $(BUILD)/sim

sim: sim-verilator sim-simulator sim-token

sim-verilator:
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator/obj -o bench \
	    $(KIT_MODEL_ARGS) $(CORE_FILES) $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/verilator/build.log; exit 1; }
	$(PYTHON) scripts/design_files.py designs/xbar_core.json plusargs \
	    | scripts/bench_runs.sh $(SIM_DIR)/verilator +period_ns=$(BENCH_PERIOD) -- $(SIM_DIR)/verilator/obj/bench

sim-simulator:
	@mkdir -p $(SIM_DIR)/simulator
	$(PYTHON) scripts/design_files.py designs/xbar_core.json plusargs \
	    | scripts/bench_runs.sh $(SIM_DIR)/simulator +period_ns=$(BENCH_PERIOD) -- \
	        $(SIM_RUN) --top $(BENCH_TOP) $(CORE_FILES) $(BENCH_FILES)

# The token's empty release, which no sequence at the core's ports reaches,
# and its hand-out order, on the counters and token logic alone
TOKEN_TOP   := xbar_tb_token
TOKEN_RUNS  := +test=token_release +test=token_order
TOKEN_FILES := rtl/lib/xbar_pkg.sv rtl/lib/xbar_clock_gate.sv rtl/sched/xbar_rr_arbiter.sv \
               rtl/sched/xbar_sched_voq_counters.sv rtl/sched/xbar_sched_starvation.sv \
               tb/xbar_tb_token.sv

sim-token:
	@mkdir -p $(SIM_DIR)/token
	$(VERILATOR_BENCH) --top-module $(TOKEN_TOP) -Mdir $(SIM_DIR)/token/obj -o bench \
	    $(KIT_MODEL_ARGS) $(TOKEN_FILES) > $(SIM_DIR)/token/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/token/build.log; exit 1; }
	printf '%s\n' $(TOKEN_RUNS) | scripts/bench_runs.sh $(SIM_DIR)/token/verilator -- $(SIM_DIR)/token/obj/bench
	printf '%s\n' $(TOKEN_RUNS) | scripts/bench_runs.sh $(SIM_DIR)/token/simulator -- \
	    $(SIM_RUN) --top $(TOKEN_TOP) $(TOKEN_FILES)

# ------------------------------------------------------------------------------
# Latency at three iterations
# ------------------------------------------------------------------------------

# The route latency limit holds for three matching iterations, which the
# design does not build. The bench runs once more on a copy of the package
# with ITERATIONS = 3, and the build fails if the copy did not change.
LATENCY3_DIR   := $(BUILD)/latency3
LATENCY3_PKG   := $(LATENCY3_DIR)/rtl/xbar_pkg.sv
LATENCY3_FILES  = $(patsubst rtl/lib/xbar_pkg.sv,$(LATENCY3_PKG),$(CORE_FILES))

.PHONY: latency-three

$(LATENCY3_PKG): rtl/lib/xbar_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int ITERATIONS += *)[0-9]+;/\13;/' $< > $@
	grep -Eq 'localparam int ITERATIONS += *3;' $@ || { rm -f $@; exit 1; }

latency-three: $(LATENCY3_PKG)
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) -Mdir $(LATENCY3_DIR)/obj -o bench \
	    $(KIT_MODEL_ARGS) $(LATENCY3_FILES) $(BENCH_FILES) > $(LATENCY3_DIR)/build.log 2>&1 \
	    || { tail -30 $(LATENCY3_DIR)/build.log; exit 1; }
	echo "+test=latency" | scripts/bench_runs.sh $(LATENCY3_DIR) +period_ns=$(BENCH_PERIOD) -- $(LATENCY3_DIR)/obj/bench
	grep -h "iterations: report to route" $(LATENCY3_DIR)/test=latency.log

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s tests/cases -p 'model_*.py'
	$(PYTHON) model/run_model.py

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

SYNTH_FILES_xbar_tile := $(TILE_FILES)
SYNTH_FILES_xbar_core := $(CORE_FILES)
SYNTH_BOXES_xbar_tile :=
SYNTH_BOXES_xbar_core := xbar_tile

synth: synth-tile synth-core
synth-tile: $(SYNTH_DIR)/xbar_tile/synth.v
synth-core: $(SYNTH_DIR)/xbar_core/synth.v

$(LEVELS:%=$(SYNTH_DIR)/%/inputs.sha): $(SYNTH_DIR)/%/inputs.sha: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(SYNTH_SCRIPTS) constraints/$*.sdc $(SYNTH_FILES_$*) \
	    --text "$(SYNTH_VERSION)" --text "libraries $(notdir $(KIT_LIBS_SS))" --text "boxes $(SYNTH_BOXES_$*)"

# The SLVT share is held to 28% of the cells at every level
$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	@echo "synthesis of $*"
	@$(SYNTH) $* $(@D) constraints/$*.sdc $(SYNTH_BOXES_$*) -- $(SYNTH_FILES_$*) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_categories.py $(@D)/synth.v --macro xbar_tile --json $(@D)/categories.json \
	    --max-slvt-pct 28 | tee $(@D)/categories.txt
	@cat $(@D)/results.txt

cells: $(SYNTH_DIR)/xbar_tile/synth.v $(SYNTH_DIR)/xbar_core/synth.v
	$(PYTHON) scripts/cell_categories.py $(SYNTH_DIR)/xbar_core/synth.v \
	    --macro xbar_tile=$(SYNTH_DIR)/xbar_tile/synth.v --max-slvt-pct 28

clean-synth:
	rm -rf $(SYNTH_DIR)

# ------------------------------------------------------------------------------
# Equivalence of the placed tile
# ------------------------------------------------------------------------------

# The checker refuses paths through links, so it runs in the real folder
EQ_DIR := $(shell mkdir -p $(BUILD)/eq && cd $(BUILD)/eq && pwd -P)/xbar_tile

eq-tile: $(EQ_DIR)/equivalent

$(EQ_DIR)/inputs.sha: $(TILE_PLACED_NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(TILE_PLACED_NETLIST) $(TILE_FILES) $(EQ_JOB_tile) \
	    $(SYNTH_DIR)/xbar_tile/inputs.sha --text "$(EQ_VERSION)"

# The scan outputs leave both sides and scan_en is held at 0, so the chains
# are compared as the functional registers that they are.
$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha $(SYNTH_DIR)/xbar_tile/synth.v
	@rm -rf $(EQ_DIR)/in $@
	@mkdir -p $(EQ_DIR)/in/lib
	@for lib in $(KIT_LIBS_SS); do \
	    name=$$(basename $$lib .gz); \
	    gzip -dcf $$lib > $(EQ_DIR)/in/lib/$$name; \
	done
	$(EQ_REFERENCE) --top xbar_tile $(addprefix --lib $(EQ_DIR)/in/lib/,$(notdir $(KIT_LIBS_SS:.gz=))) \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(TILE_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { cat $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(TILE_PLACED_NETLIST) xbar_tile scan_out > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/xbar_tile/stages $(EQ_DIR)/in/stages
	cp $(EQ_JOB_tile) $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence check of xbar_tile failed ($$status)"; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/run.log | tail -1
	@touch $@

# ------------------------------------------------------------------------------
# Equivalence of the routed top
# ------------------------------------------------------------------------------

.PHONY: eq-core

EQ_CORE_DIR        := $(dir $(EQ_DIR))xbar_core
CORE_FINAL_NETLIST ?= $(GATE_CORE_LAYOUT_final)

eq-core: $(EQ_CORE_DIR)/equivalent

$(EQ_CORE_DIR)/inputs.sha: $(CORE_FINAL_NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(CORE_FINAL_NETLIST) $(CORE_FILES) $(EQ_JOB_core) \
	    $(SYNTH_DIR)/xbar_core/inputs.sha --text "$(EQ_VERSION)"

# The tiles stay black boxes on both sides and are compared at their pins
$(EQ_CORE_DIR)/equivalent: $(EQ_CORE_DIR)/inputs.sha $(SYNTH_DIR)/xbar_core/synth.v
	@rm -rf $(EQ_CORE_DIR)/in $@
	@mkdir -p $(EQ_CORE_DIR)/in/lib
	@for lib in $(KIT_LIBS_SS); do \
	    name=$$(basename $$lib .gz); \
	    gzip -dcf $$lib > $(EQ_CORE_DIR)/in/lib/$$name; \
	done
	$(EQ_REFERENCE) --top xbar_core --blackbox xbar_tile \
	    $(addprefix --lib $(EQ_CORE_DIR)/in/lib/,$(notdir $(KIT_LIBS_SS:.gz=))) \
	    --findings $(EQ_CORE_DIR)/in/findings.txt -o $(EQ_CORE_DIR)/in/ref.v $(CORE_FILES) \
	    > $(EQ_CORE_DIR)/reference.log 2>&1 || { cat $(EQ_CORE_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(CORE_FINAL_NETLIST) xbar_core scan_out > $(EQ_CORE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/xbar_core/stages $(EQ_CORE_DIR)/in/stages
	cp $(EQ_JOB_core) $(EQ_CORE_DIR)/job.yaml
	cd $(EQ_CORE_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence check of xbar_core failed ($$status)"; exit 1; }
	@grep -h "Verdict" $(EQ_CORE_DIR)/run.log | tail -1
	@touch $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Coverage joined at RTL freeze
SIGNOFF_QUICK ?= lock,design,bench,coverage,mutants

signoff-bench:
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff-tile-bench
	$(SIGNOFF_RUN) signoff/xbar_core.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff-core-bench

# Constraints and taps on the placed tile, else on the synthesized netlists
EARLY_TILE_INPUT ?= $(if $(wildcard $(TILE_PLACED_DEF)),$(TILE_PLACED_DEF),$(SYNTH_DIR)/xbar_tile/synth.v)

early: early-tile early-core

early-tile: $(SYNTH_DIR)/xbar_tile/synth.v
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --early $(EARLY_TILE_INPUT) --out $(BUILD)/signoff-early-tile

early-core: $(SYNTH_DIR)/xbar_core/synth.v
	$(SIGNOFF_RUN) signoff/xbar_core.toml --early $(SYNTH_DIR)/xbar_core/synth.v --out $(BUILD)/signoff-early-core

# The project's own checks of the final netlists come first. The top's four
# checks that need the sign-off timer's search from each port (clocks, sdc,
# constrained, exceptions) take about 4.8 hours with -j 10, their three modes'
# audits side by side (run record Whole sign-off run of the top). Release
# 1.3's target leaves them out, with the early run on the final database and
# the port clock report in their place. Every step runs, and a target fails if
# any of them did.
SIGNOFF_1_3_CHECKS ?= lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

# The targets of releases 1.4, 1.5 and 1.6 run their ECO configuration
# whole, unless SIGNOFF_CORE_CHECKS names the checks to run.
SIGNOFF_CORE_CHECKS ?=
SIGNOFF_CORE_FINAL_DEF ?= $(BUILD)/flow_core/results/asap7/xbar_core/eco/6_final.def

own-checks: $(SIGNOFF_TARGETS)
	$(MAKE) eq-core gate-sims flat-timing clock-report

# Release 1.3's top, signed off as in that release, with its own checks
signoff-1-3: $(SIGNOFF_TARGETS)
	@status=0; \
	$(MAKE) -k eq-core gate-sims flat-timing clock-report || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --record || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_core.toml -D power_sources=$(CORE_POWER_SOURCES) \
	  --only $(SIGNOFF_1_3_CHECKS) --record --out $(BUILD)/signoff/xbar_core || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_core.toml --early $(SIGNOFF_CORE_FINAL_DEF) \
	  --out $(BUILD)/signoff-early-final-core || status=1; \
	exit $$status

# Release 1.4: release 1.3 rebuilt, the token ECO laid into its routed top,
# the tile's whole run and the ECO configuration, with the project's own
# checks on the ECO netlist
SIGNOFF_ECO_TARGETS ?= $(SIGNOFF_TARGETS) core-feco

signoff-1-4: $(SIGNOFF_ECO_TARGETS)
	@status=0; \
	$(MAKE) -k eq-core-feco own-checks-eco ECO_CHECK_TARGETS= || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --record || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_core_eco.toml -D power_sources=$(CORE_POWER_SOURCES) \
	  $(if $(SIGNOFF_CORE_CHECKS),--only $(SIGNOFF_CORE_CHECKS)) --record --out $(BUILD)/signoff/xbar_core_eco || status=1; \
	$(MAKE) early-feco ECO_CHECK_TARGETS= || status=1; \
	exit $$status

# Release 1.5: release 1.4 rebuilt, the error port ECO laid into its routed
# top, the tile's whole run and release 1.5's configuration, with the
# project's own checks on its netlist
SIGNOFF_ECO15_TARGETS ?= $(SIGNOFF_ECO_TARGETS) core-feco15

signoff-1-5: $(SIGNOFF_ECO15_TARGETS)
	@status=0; \
	$(MAKE) -k eq-core-feco15 own-checks-eco15 || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --record || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_core_eco15.toml -D power_sources=$(CORE_POWER_SOURCES) \
	  $(if $(SIGNOFF_CORE_CHECKS),--only $(SIGNOFF_CORE_CHECKS)) --record --out $(BUILD)/signoff/xbar_core_eco15 || status=1; \
	$(MAKE) early-feco15 || status=1; \
	exit $$status

# Release 1.6: release 1.5 rebuilt, the scan ECO laid into its routed top,
# the tile's whole run and release 1.6's configuration, with the project's
# own checks on its netlist
SIGNOFF_ECO16_TARGETS ?= $(SIGNOFF_ECO15_TARGETS) core-feco16

signoff: $(SIGNOFF_ECO16_TARGETS)
	@status=0; \
	$(MAKE) -k eq-core-feco16 own-checks-eco16 || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --record || status=1; \
	$(SIGNOFF_RUN) signoff/xbar_core_eco16.toml -D power_sources=$(CORE_POWER_SOURCES) \
	  $(if $(SIGNOFF_CORE_CHECKS),--only $(SIGNOFF_CORE_CHECKS)) --record --out $(BUILD)/signoff/xbar_core_eco16 || status=1; \
	$(MAKE) early-feco16 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Grid study
# ------------------------------------------------------------------------------

# A resistor model of the top's grid for each plan of the study, on the
# database, cell powers and tile power of the last whole sign-off runs
GRID_STUDY := $(BUILD)/grid_study

grid-study:
	$(PYTHON) scripts/grid_study.py --odb $(BUILD)/signoff/xbar_core/layout/final.odb \
	  --power $(BUILD)/signoff/xbar_core/power/instances.tsv \
	  --tile-report $(BUILD)/signoff/xbar_tile/report.json --out $(GRID_STUDY)

# The plan of release 1.2: the grid that the floorplan stage builds, put into
# the layout of the last whole sign-off run, weighed for each bump map of the
# plan with the same model
GRID_PLAN := $(BUILD)/grid_plan
GRID_PLAN_EMPTY :=
GRID_PLAN_SPACE := $(GRID_PLAN_EMPTY) $(GRID_PLAN_EMPTY)
GRID_PLAN_LEFS := $(subst $(GRID_PLAN_SPACE),:,$(FC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FC_CELL_LEFS) \
                  $(BUILD)/flow/xbar_tile/abstract/xbar_tile.lef)

grid-plan:
	mkdir -p $(GRID_PLAN)
	GP_ODB=$(FC_RESULTS)/2_floorplan.odb GP_DEF=$(GRID_PLAN)/grid.def \
	  $(FC_ROUTER_EXE) -no_init -exit scripts/grid_plan/write_def.tcl > $(GRID_PLAN)/write_def.log
	$(PYTHON) scripts/grid_plan/merge_grid.py $(BUILD)/signoff/xbar_core/layout/final.def \
	  $(GRID_PLAN)/grid.def $(GRID_PLAN)/layout.def
	GP_LEFS=$(GRID_PLAN_LEFS) GP_DEF=$(GRID_PLAN)/layout.def GP_ODB=$(GRID_PLAN)/layout.odb \
	  openroad -no_init -exit scripts/grid_plan/read_def.tcl > $(GRID_PLAN)/read_def.log
	$(PYTHON) scripts/grid_study.py --plan --odb $(GRID_PLAN)/layout.odb \
	  --power $(BUILD)/signoff/xbar_core/power/instances.tsv \
	  --tile-report $(BUILD)/signoff/xbar_tile/report.json --out $(GRID_PLAN) > $(GRID_PLAN)/table.txt; \
	  status=$$?; cat $(GRID_PLAN)/table.txt; exit $$status

# ------------------------------------------------------------------------------
# Static drop maps
# ------------------------------------------------------------------------------

IR_MAPS      := $(BUILD)/ir_maps
PLOT_VENV    := $(BUILD)/plot_venv
PLOT_PACKAGE := matplotlib==3.11.2

$(PLOT_VENV)/installed:
	$(PYTHON) -m venv $(PLOT_VENV)
	$(PLOT_VENV)/bin/pip install --quiet $(PLOT_PACKAGE)
	touch $@

# ---- Runs with the ir check ----------------------------------------------------
# The project's own runs are made again when their database is newer. A run
# folder given in their place (IR_CORE_RUN=build/signoff/xbar_core_eco16) is only
# read, and the map script fails if it read another DEF than the current one.
IR_TILE_OWN := $(BUILD)/signoff-ir-tile
IR_CORE_OWN := $(BUILD)/signoff-ir-core
IR_TILE_RUN ?= $(IR_TILE_OWN)
IR_CORE_RUN ?= $(IR_CORE_OWN)
IR_TILE_DEF := $(BUILD)/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.def
IR_TILE_GDS := $(BUILD)/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.gds
IR_CORE_DEF := $(BUILD)/flow_core/results/asap7/xbar_core/feco16/6_final.def

# The top's run takes each tile's current from the newest tile run beside it
# (or under build/signoff) that read the tile's GDS and measured its power.
# Without one it counts the tiles at 0 mW and says so only in the power check,
# so the tile run adds power and lvs, and the two runs share a folder.
IR_RUN_TILE = $(SIGNOFF_RUN) signoff/xbar_tile.toml --only power,lvs,ir --out $(IR_TILE_OWN)
IR_RUN_CORE = $(SIGNOFF_RUN) signoff/xbar_core_eco16.toml --only ir -D power_sources=$(CORE_POWER_SOURCES) --out $(IR_CORE_OWN)

$(IR_TILE_OWN)/report.json: $(IR_TILE_DEF) $(IR_TILE_GDS)
	$(IR_RUN_TILE)

$(IR_CORE_OWN)/report.json: $(IR_CORE_DEF) $(CORE_POWER_SOURCES) $(IR_TILE_OWN)/report.json
	$(IR_RUN_CORE)

ir-runs:
	$(IR_RUN_TILE)
	$(IR_RUN_CORE)

# ---- Maps ----------------------------------------------------------------------
ir-maps: $(PLOT_VENV)/installed $(IR_TILE_RUN)/report.json $(IR_CORE_RUN)/report.json
	rm -rf $(IR_MAPS)
	$(PLOT_VENV)/bin/python scripts/ir_map.py $(IR_TILE_RUN) --database $(IR_TILE_DEF) --out $(IR_MAPS)
	$(PLOT_VENV)/bin/python scripts/ir_map.py $(IR_CORE_RUN) --database $(IR_CORE_DEF) --out $(IR_MAPS) \
	  --lef $(FC_TILE_LEF) --sources $(CORE_POWER_SOURCES)

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan:
	@test -f $(CHECK_FLOORPLAN) || { echo "check-floorplan: $(CHECK_FLOORPLAN) is missing"; exit 1; }
	$(PYTHON) $(CHECK_FLOORPLAN) $(CHECK_FLOORPLAN_ARGS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The core's mutants and early run take longest, so they run beside the
# tile's steps
ci: synth
	$(MAKE) -j 4 ci-tile ci-core-bench ci-core-early ci-eco16-bench
	$(MAKE) -j1 ci-layout

ci-tile:
	$(SIGNOFF_RUN) signoff/xbar_tile.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff-tile-bench
	$(MAKE) $(TILE_PLACE_TARGET)
	$(MAKE) eq-tile
	$(MAKE) early-tile
	$(MAKE) check-floorplan

# After the early runs, which would else read tile views that are half written
ci-layout:
	$(MAKE) tile-final tile-abstract tile-views
	$(MAKE) core-place-gp

ci-core-bench:
	$(SIGNOFF_RUN) signoff/xbar_core.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff-core-bench
	$(MAKE) sim-token

# Release 1.6's configuration, on release 1.5's sources
ci-eco16-bench: eco15-src
	$(SIGNOFF_RUN) signoff/xbar_core_eco16.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff-core-eco16-bench
	$(MAKE) sim-eco-token

ci-core-early:
	$(MAKE) early-core
	$(MAKE) latency-three
