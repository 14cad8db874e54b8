# =============================================================================
# handoff.mk   Hand-off views of both levels for chip integration
# =============================================================================

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HANDOFF_ROOT)/tools/handoff.mk

HANDOFF_BUILD = $(or $(BUILD),build)
HANDOFF_DIR   = $(HANDOFF_BUILD)/handoff
HANDOFF_WORK  = $(HANDOFF_DIR)/work
PYTHON       ?= python3

# ---- Final databases ---------------------------------------------------------------
# The hand-off only reads the layout folders, so it never starts a flow. Each
# level must have finished the stages named by its stamps.
HANDOFF_FINAL_xbar_tile  = $(HANDOFF_BUILD)/flow/xbar_tile/results/asap7/xbar_tile/base/6_final
HANDOFF_CORE_VARIANT    ?= feco16
HANDOFF_FINAL_xbar_core  = $(HANDOFF_BUILD)/flow_core/results/asap7/xbar_core/$(HANDOFF_CORE_VARIANT)/6_final
HANDOFF_STAMPS_xbar_tile = $(addprefix $(HANDOFF_BUILD)/flow/xbar_tile/stamps/,final.done abstract.done views.done)
HANDOFF_STAMPS_xbar_core = $(HANDOFF_BUILD)/flow_core/stamps/$(HANDOFF_CORE_VARIANT).done
HANDOFF_TARGETS_xbar_tile = tile-final tile-abstract tile-views
HANDOFF_TARGETS_xbar_core = core-$(HANDOFF_CORE_VARIANT)

# The tile's views as its flow wrote them, and the copies the top was built on
HANDOFF_TILE_VIEWS = $(HANDOFF_BUILD)/flow/xbar_tile/abstract
HANDOFF_TOP_TILE   = $(HANDOFF_BUILD)/flow_core/tile

# The bump sites that the top's grid was fed from, and the maps of make ir-maps
HANDOFF_BUMPS   = $(HANDOFF_BUILD)/flow_core/power/bumps.csv
HANDOFF_IR_MAPS = $(HANDOFF_BUILD)/ir_maps

# ---- Corners and modes -------------------------------------------------------------
HANDOFF_CORNERS        := slow typical fast
HANDOFF_KIT_slow       := SS
HANDOFF_KIT_typical    := TT
HANDOFF_KIT_fast       := FF
HANDOFF_MODES_xbar_tile := func shift
HANDOFF_MODES_xbar_core := func func_sw_off shift
HANDOFF_VIEW_MODE      := func
HANDOFF_SDC_CORNERS    := slow fast

# The kit's libraries of one corner, LVT first, as the slow set of synthesis
handoff_kit_libs = $(foreach vt,LVT SLVT RVT,$(foreach kind,$(KIT_LIB_KIND),\
                     $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))))

# The top's sessions add the tile's view of the same corner
HANDOFF_LIBS_xbar_tile = $(call handoff_kit_libs,$(HANDOFF_KIT_$(1)))
HANDOFF_LIBS_xbar_core = $(call handoff_kit_libs,$(HANDOFF_KIT_$(1))) $(HANDOFF_DIR)/lib/xbar_tile_$(1).lib

# ---- Run ---------------------------------------------------------------------------
HANDOFF_RUN    := handoff-$(shell date -u +%Y%m%dT%H%M%SZ)
HANDOFF_COMMIT  = $(shell git -C $(HANDOFF_ROOT) describe --always --dirty)

# =============================================================================
# Sources
# =============================================================================

$(HANDOFF_WORK)/sources.ok: $(HANDOFF_STAMPS_xbar_tile) $(HANDOFF_STAMPS_xbar_core)
	@mkdir -p $(@D)
	@touch $@

$(HANDOFF_STAMPS_xbar_tile):
	@echo "handoff: $@ is missing, so the tile is not final (make $(HANDOFF_TARGETS_xbar_tile))"; exit 1

$(HANDOFF_STAMPS_xbar_core):
	@echo "handoff: $@ is missing, so the top is not final (make $(HANDOFF_TARGETS_xbar_core))"; exit 1

# The top is handed off with the tile views it was built on. A tile rebuilt
# after the top took its copies would hand off a tile that the top never saw.
HANDOFF_TOP_TILE_PAIRS = \
  $(HANDOFF_TILE_VIEWS)/xbar_tile.lef:$(HANDOFF_TOP_TILE)/xbar_tile.lef \
  $(HANDOFF_TILE_VIEWS)/xbar_tile_slow.lib:$(HANDOFF_TOP_TILE)/xbar_tile.lib \
  $(HANDOFF_TILE_VIEWS)/xbar_tile_fast.lib:$(HANDOFF_TOP_TILE)/xbar_tile_fast.lib \
  $(HANDOFF_FINAL_xbar_tile).gds:$(HANDOFF_TOP_TILE)/xbar_tile.gds

$(HANDOFF_WORK)/tile_views.ok: $(HANDOFF_WORK)/sources.ok
	@for pair in $(HANDOFF_TOP_TILE_PAIRS); do \
	  cmp -s $${pair%%:*} $${pair#*:} \
	    || { echo "handoff: the top was built on $${pair#*:}, which differs from $${pair%%:*}"; exit 1; }; \
	done
	@touch $@

$(HANDOFF_DIR)/reports/sources.csv: $(HANDOFF_WORK)/tile_views.ok $(HANDOFF_ROOT)/flow/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py sources --out $@ \
	  $(foreach level,xbar_tile xbar_core,$(addprefix $(HANDOFF_FINAL_$(level)),.odb .def .spef .v .gds)) \
	  $(addprefix $(HANDOFF_TILE_VIEWS)/xbar_tile,.lef $(HANDOFF_CORNERS:%=_%.lib))

# =============================================================================
# Copies
# =============================================================================

# handoff_copy TARGET,SOURCE
define handoff_copy
$(1): $(2) $(HANDOFF_WORK)/tile_views.ok
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,xbar_tile xbar_core,\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/gds/$(level).gds,$(HANDOFF_FINAL_$(level)).gds))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/verilog/$(level).v,$(HANDOFF_FINAL_$(level)).v))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/spef/$(level)_slow.spef,$(HANDOFF_FINAL_$(level)).spef)))

$(eval $(call handoff_copy,$(HANDOFF_DIR)/lef/xbar_tile.lef,$(HANDOFF_TILE_VIEWS)/xbar_tile.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/lib/xbar_tile_$(corner).lib,$(HANDOFF_TILE_VIEWS)/xbar_tile_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/upf/xbar_core.upf,$(HANDOFF_ROOT)/upf/xbar_core.upf))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/reports/bumps_xbar_core.csv,$(HANDOFF_BUMPS)))

# The kit has one set of extraction rules, so one extraction serves every
# corner. The other corners' files are links to the slow one.
$(HANDOFF_DIR)/spef/%_typical.spef: $(HANDOFF_DIR)/spef/%_slow.spef
	ln -f $< $@

$(HANDOFF_DIR)/spef/%_fast.spef: $(HANDOFF_DIR)/spef/%_slow.spef
	ln -f $< $@

# =============================================================================
# Router sessions
# =============================================================================

# ---- Physical netlists, the top's abstract and its pins ----------------------------
$(HANDOFF_DIR)/verilog/xbar_tile_physical.v &: $(HANDOFF_FINAL_xbar_tile).odb \
    $(HANDOFF_ROOT)/flow/handoff_layout.tcl $(HANDOFF_WORK)/tile_views.ok
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: physical netlist of xbar_tile"
	@HANDOFF_DATABASE=$(HANDOFF_FINAL_xbar_tile).odb HANDOFF_NETLIST=$@ HANDOFF_LEF= \
	  HANDOFF_PINS=$(HANDOFF_WORK)/xbar_tile_pins.csv \
	  $(HANDOFF_SESSION) $(HANDOFF_ROOT)/flow/handoff_layout.tcl > $(HANDOFF_WORK)/xbar_tile_layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/xbar_tile_layout.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/xbar_tile_layout.log

$(HANDOFF_DIR)/verilog/xbar_core_physical.v $(HANDOFF_DIR)/lef/xbar_core.lef $(HANDOFF_WORK)/xbar_core_pins.csv &: \
    $(HANDOFF_FINAL_xbar_core).odb $(HANDOFF_ROOT)/flow/handoff_layout.tcl $(HANDOFF_WORK)/tile_views.ok
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/lef $(HANDOFF_WORK)
	@echo "handoff: physical netlist, abstract and pins of xbar_core"
	@HANDOFF_DATABASE=$(HANDOFF_FINAL_xbar_core).odb HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/xbar_core_physical.v \
	  HANDOFF_LEF=$(HANDOFF_DIR)/lef/xbar_core.lef HANDOFF_PINS=$(HANDOFF_WORK)/xbar_core_pins.csv \
	  $(HANDOFF_SESSION) $(HANDOFF_ROOT)/flow/handoff_layout.tcl > $(HANDOFF_WORK)/xbar_core_layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/xbar_core_layout.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/xbar_core_layout.log

$(HANDOFF_DIR)/reports/pins_xbar_core.csv: $(HANDOFF_WORK)/xbar_core_pins.csv $(HANDOFF_ROOT)/flow/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py pins $< --out $@

# ---- Pin, supply and bump tables of the integration notes --------------------------
# The notes include the copies in doc/, which make doc-tables writes from the
# same databases. The hand-off fails while they differ from its own.
HANDOFF_DOC_TABLES = integration_pins.rst integration_supplies.rst
HANDOFF_DOC_FILES  = $(addprefix $(HANDOFF_DIR)/doc/,$(HANDOFF_DOC_TABLES))

HANDOFF_DOC_SOURCE = the final DEFs of the top ($(HANDOFF_CORE_VARIANT)/6_final.def) and the tile (base/6_final.def) \
                     and the top's bump plan (power/bumps.csv)

# handoff_tables OUTPUT_DIR
handoff_tables = $(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py tables \
  --top-def $(HANDOFF_FINAL_xbar_core).def --tile-def $(HANDOFF_FINAL_xbar_tile).def --bumps $(HANDOFF_BUMPS) \
  --source "$(HANDOFF_DOC_SOURCE)" \
  --pins-out $(1)/integration_pins.rst --supplies-out $(1)/integration_supplies.rst

$(HANDOFF_DOC_FILES) &: $(HANDOFF_FINAL_xbar_core).def $(HANDOFF_FINAL_xbar_tile).def $(HANDOFF_BUMPS) \
    $(HANDOFF_ROOT)/flow/handoff.py $(HANDOFF_WORK)/tile_views.ok
	$(call handoff_tables,$(HANDOFF_DIR)/doc)

.PHONY: doc-tables handoff-tables

handoff-tables: $(HANDOFF_DOC_FILES)

doc-tables: $(HANDOFF_STAMPS_xbar_tile) $(HANDOFF_STAMPS_xbar_core)
	$(call handoff_tables,$(HANDOFF_ROOT)/doc)

# ---- Liberty of the top, one session a corner --------------------------------------
# handoff_liberty CORNER
define handoff_liberty
$(HANDOFF_DIR)/lib/xbar_core_$(1).lib: $(HANDOFF_FINAL_xbar_core).odb $(HANDOFF_FINAL_xbar_core).spef \
    $(HANDOFF_ROOT)/constraints/xbar_core.sdc $(HANDOFF_DIR)/lib/xbar_tile_$(1).lib \
    $(HANDOFF_ROOT)/flow/handoff_liberty.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: Liberty of xbar_core at the $(1) corner"
	@HANDOFF_LIBS='$$(strip $$(call HANDOFF_LIBS_xbar_core,$(1)))' \
	  HANDOFF_DATABASE=$(HANDOFF_FINAL_xbar_core).odb HANDOFF_SPEF=$(HANDOFF_FINAL_xbar_core).spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/xbar_core.sdc HANDOFF_SDC_COPY=$(HANDOFF_WORK)/xbar_core_view_$(1).sdc \
	  HANDOFF_MODE=$(HANDOFF_VIEW_MODE) HANDOFF_LIBRARY_NAME=xbar_core_$(1) HANDOFF_LIBRARY=$$@ \
	  $(HANDOFF_SESSION) $(HANDOFF_ROOT)/flow/handoff_liberty.tcl > $(HANDOFF_WORK)/xbar_core_lib_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/xbar_core_lib_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# ---- Resolved constraints, one session a mode --------------------------------------
# handoff_sdc LEVEL,MODE
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(HANDOFF_FINAL_$(1)).odb $(HANDOFF_FINAL_$(1)).spef \
    $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_ROOT)/flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(filter $(HANDOFF_DIR)/%,$(call HANDOFF_LIBS_$(1),$(corner)))) \
    $(HANDOFF_WORK)/tile_views.ok
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: constraints of $(1) in $(2)"
	@HANDOFF_CORNERS='$(HANDOFF_SDC_CORNERS)' \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_LIBS_$(corner)='$$(strip $$(call HANDOFF_LIBS_$(1),$(corner)))') \
	  HANDOFF_DATABASE=$(HANDOFF_FINAL_$(1)).odb HANDOFF_SPEF=$(HANDOFF_FINAL_$(1)).spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_MODE=$(2) HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_SESSION) $(HANDOFF_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_sdc_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_sdc_$(2).log; exit 1; }
endef

$(foreach level,xbar_tile xbar_core,$(foreach mode,$(HANDOFF_MODES_$(level)),\
  $(eval $(call handoff_sdc,$(level),$(mode)))))

# ---- Clock insertion of the flat top, one session a corner -------------------------
# The flat timing session reads every tile from its final netlist and
# extraction, so each arrival runs from the block's clock pin to the register.
define handoff_clocks
$(HANDOFF_WORK)/clocks/xbar_core_$(1).clocks: $(HANDOFF_FINAL_xbar_core).v $(HANDOFF_FINAL_xbar_core).spef \
    $(HANDOFF_FINAL_xbar_tile).v $(HANDOFF_FINAL_xbar_tile).spef $(HANDOFF_ROOT)/constraints/xbar_core.sdc \
    $(HANDOFF_ROOT)/scripts/flat_timing.tcl $(HANDOFF_ROOT)/scripts/port_clocks.tcl $(HANDOFF_WORK)/tile_views.ok
	@mkdir -p $$(@D)
	@echo "handoff: clock arrivals of the flat top at the $(1) corner"
	@FLAT_LEVEL=core FLAT_MODE=$(HANDOFF_VIEW_MODE) FLAT_CORNER=$(1) FLAT_TOP=xbar_core FLAT_LEFS= \
	  FLAT_LIBS='$$(strip $$(call handoff_kit_libs,$(HANDOFF_KIT_$(1))))' \
	  FLAT_NETLIST=$(HANDOFF_FINAL_xbar_core).v FLAT_SPEF=$(HANDOFF_FINAL_xbar_core).spef \
	  FLAT_TILE_NETLIST=$(HANDOFF_FINAL_xbar_tile).v FLAT_TILE_MODULE=xbar_tile \
	  FLAT_TILE_SPEF=$(HANDOFF_FINAL_xbar_tile).spef FLAT_SDC=$(HANDOFF_ROOT)/constraints/xbar_core.sdc \
	  FLAT_PATHS=10 FLAT_REPORT=$$(@:.clocks=.rpt) FLAT_CLOCKS=$$@.part FLAT_TILE_CLOCK=clk FLAT_PORT_GROUPS= \
	  $(HANDOFF_SESSION) $(HANDOFF_ROOT)/scripts/flat_timing.tcl > $$(@:.clocks=.log) 2>&1 \
	  || { tail -20 $$(@:.clocks=.log); exit 1; }
	@mv $$@.part $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_clocks,$(corner))))

$(HANDOFF_DIR)/reports/clock_insertion.csv: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clocks/xbar_core_%.clocks) \
    $(HANDOFF_ROOT)/flow/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py clocks $(filter %.clocks,$^) --out $@

# =============================================================================
# Targets
# =============================================================================

HANDOFF_FILES = \
  $(foreach level,xbar_tile xbar_core,\
    $(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef \
    $(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level)_physical.v \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(level)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(level)_%.spef) \
    $(HANDOFF_MODES_$(level):%=$(HANDOFF_DIR)/sdc/$(level)_%.sdc)) \
  $(HANDOFF_DIR)/upf/xbar_core.upf \
  $(HANDOFF_DIR)/reports/pins_xbar_core.csv $(HANDOFF_DIR)/reports/bumps_xbar_core.csv \
  $(HANDOFF_DIR)/reports/clock_insertion.csv \
  $(HANDOFF_DIR)/reports/sources.csv \
  $(HANDOFF_DOC_FILES)

.PHONY: handoff handoff-views

handoff-views: $(HANDOFF_FILES)

# Every file is built again in one run, so that the manifest's commit and run
# hold for all of them. The sessions run one at a time to keep to the thread
# count.
handoff: ir-maps
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-tables
	@for table in $(HANDOFF_DOC_TABLES); do \
	  cmp -s $(HANDOFF_DIR)/doc/$$table $(HANDOFF_ROOT)/doc/$$table \
	    || { echo "handoff: doc/$$table differs from the final databases (make doc-tables)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j1 handoff-views
	@mkdir -p $(HANDOFF_DIR)/ir
	@ls $(HANDOFF_IR_MAPS)/*.png > /dev/null 2>&1 \
	  || { echo "handoff: make ir-maps left no map in $(HANDOFF_IR_MAPS)"; exit 1; }
	cp $(HANDOFF_IR_MAPS)/*.png $(HANDOFF_DIR)/ir/
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py manifest --dir $(HANDOFF_DIR) --exclude work \
	  --commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/MANIFEST.csv
