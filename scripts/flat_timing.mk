# ==============================================================================
# flat_timing.mk
# Flat timing and port register clocks of both levels
# ==============================================================================

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef STA_RUN
include $(FLAT_ROOT)/tools/tools.mk
endif

FLAT_BUILD = $(or $(BUILD),build)
FLAT_DIR  ?= $(FLAT_BUILD)/flat_timing
CLOCK_DIR ?= $(FLAT_BUILD)/clock_report

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

FLAT_MODES        := func func_sw_off shift
FLAT_CORNERS      := slow fast
FLAT_TILE_MODULE  := xbar_tile
FLAT_TILE_COUNT   := 8
FLAT_TILE_CLOCK   := clk
FLAT_PATHS        := 10

# Negative slack fails the target unless FLAT_TIMING_REPORT_ONLY=1
FLAT_TIMING_REPORT_ONLY ?=

# Sign-off's clocks check for ASAP7. Port registers must lie within 5% of
# the period or 30 ps of the mean arrival, taken as the larger, and the
# smaller is reported as a goal. Clock-pin slew is bounded at typical only.
CLOCK_CORNERS      := slow fast typical
CLOCK_PORT_PERCENT := 5
CLOCK_PORT_PS      := 30
CLOCK_SLEW_CORNER  := typical
CLOCK_SLEW_PS      := 60

# Every sign-off mode of each level is reported, since a mode's case
# analysis changes which registers its port groups reach and shift runs at
# its own period. In func_sw_off the clamps hold 2,120 lane outputs of the
# top, and its scan outputs reach 31 registers where func reaches 39.
CLOCK_MODES_tile   := func shift
CLOCK_MODES_core   := func func_sw_off shift

# Port groups as GROUP:INPUTS:OUTPUTS, patterns parted by commas
FLAT_PORTS_tile := lanes:lane_in_*:lane_out_* route:rv_*: errors::par_err* scan:scan_in*:scan_out*
FLAT_PORTS_core := lanes:lane_in_*:lane_out_* requests:req_valid*,req_dest*:req_ready,gnt_* \
                   pass:pt_in*:pt_out* ring:ring_in_*:ring_out_* scan:scan_in*:scan_out*

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

flat_kit_libs = $(foreach vt,LVT SLVT RVT,$(foreach kind,$(KIT_LIB_KIND),\
                  $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))))

FLAT_LIBS_slow    = $(KIT_LIBS_SS)
FLAT_LIBS_fast    = $(call flat_kit_libs,FF)
FLAT_LIBS_typical = $(call flat_kit_libs,TT)

# The router times from Liberty alone. Give FLAT_LEFS=kit when the timer
# is OpenROAD, which links only onto a technology.
FLAT_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
FLAT_LEFS_kit = $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLAT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_LEFS    ?=

# ------------------------------------------------------------------------------
# Final databases
# ------------------------------------------------------------------------------

# The top's flow variant gives its final netlist, database and extraction
FLAT_CORE_VARIANT ?= eco

FLAT_FINAL_tile  = $(FLAT_BUILD)/flow/xbar_tile/results/asap7/xbar_tile/base/6_final
FLAT_FINAL_core ?= $(FLAT_BUILD)/flow_core/results/asap7/xbar_core/$(FLAT_CORE_VARIANT)/6_final
FLAT_TOP_tile    = xbar_tile
FLAT_TOP_core    = xbar_core
FLAT_SDC_tile    = $(FLAT_ROOT)/constraints/xbar_tile.sdc
FLAT_SDC_core    = $(FLAT_ROOT)/constraints/xbar_core.sdc

# The sign-off command extracts each corner into its output folder. Its files
# are taken when both levels have one newer than their final database, and
# the flow's extraction otherwise, so that the two levels never mix.
FLAT_SIGNOFF_tile ?= $(FLAT_BUILD)/signoff/xbar_tile
FLAT_SIGNOFF_core ?= $(FLAT_BUILD)/signoff/xbar_core $(FLAT_BUILD)/signoff/core_partial
FLAT_EXTRACTION_slow    := SS
FLAT_EXTRACTION_fast    := FF
FLAT_EXTRACTION_typical := TT

flat_newer = $(shell test -f '$(1)' && test '$(1)' -nt '$(2)' && echo '$(1)')
flat_signoff_spef = $(firstword $(foreach dir,$(FLAT_SIGNOFF_$(1)),\
                      $(call flat_newer,$(dir)/parasitics/$(FLAT_EXTRACTION_$(2)).spef,$(FLAT_FINAL_$(1)).odb)))

define flat_extraction
FLAT_SIGNOFF_SPEF_tile_$(1) := $$(call flat_signoff_spef,tile,$(1))
FLAT_SIGNOFF_SPEF_core_$(1) := $$(call flat_signoff_spef,core,$(1))
FLAT_SPEF_SOURCE_$(1) := $$(if $$(and $$(FLAT_SIGNOFF_SPEF_tile_$(1)),$$(FLAT_SIGNOFF_SPEF_core_$(1))),signoff,flow)
FLAT_SPEF_tile_$(1) = $$(if $$(filter signoff,$$(FLAT_SPEF_SOURCE_$(1))),$$(FLAT_SIGNOFF_SPEF_tile_$(1)),$$(FLAT_FINAL_tile).spef)
FLAT_SPEF_core_$(1) = $$(if $$(filter signoff,$$(FLAT_SPEF_SOURCE_$(1))),$$(FLAT_SIGNOFF_SPEF_core_$(1)),$$(FLAT_FINAL_core).spef)
endef
$(foreach corner,$(sort $(FLAT_CORNERS) $(CLOCK_CORNERS)),$(eval $(call flat_extraction,$(corner))))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

FLAT_SCRIPTS = $(FLAT_ROOT)/scripts/flat_timing.tcl $(FLAT_ROOT)/scripts/port_clocks.tcl

# The top reads the tile's netlist and extraction for each of its instances
FLAT_TILE_ARGS_tile = FLAT_TILE_NETLIST=
FLAT_TILE_ARGS_core = FLAT_TILE_NETLIST=$(abspath $(FLAT_FINAL_tile).v) FLAT_TILE_MODULE=$(FLAT_TILE_MODULE) \
                      FLAT_TILE_SPEF=$(abspath $(FLAT_SPEF_tile_$(1)))
FLAT_TILE_INPUTS_tile =
FLAT_TILE_INPUTS_core = $(FLAT_FINAL_tile).v $(FLAT_SPEF_tile_$(1))

# flat_session LEVEL,MODE,CORNER,FOLDER,CLOCKS: one session of the router's timer
define flat_session
$(4)/$(1)_$(2)_$(3).rpt: $(FLAT_FINAL_$(1)).v $(FLAT_SPEF_$(1)_$(3)) $(call FLAT_TILE_INPUTS_$(1),$(3)) \
                         $(FLAT_SDC_$(1)) $(FLAT_SCRIPTS) $(FLAT_ROOT)/scripts/flat_timing.mk
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.part $$(@:.rpt=.clocks)
	@echo "flat timing: $(1) $(2) $(3), parasitics from $(FLAT_SPEF_SOURCE_$(3)): $(FLAT_SPEF_$(1)_$(3))"
	@FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(FLAT_TOP_$(1)) \
	    FLAT_LEFS='$$(strip $$(or $$(FLAT_LEFS_$$(FLAT_LEFS)),$$(FLAT_LEFS)))' FLAT_LIBS='$$(strip $$(FLAT_LIBS_$(3)))' \
	    FLAT_NETLIST=$$(abspath $(FLAT_FINAL_$(1)).v) FLAT_SPEF=$$(abspath $(FLAT_SPEF_$(1)_$(3))) \
	    $(call FLAT_TILE_ARGS_$(1),$(3)) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_PATHS=$(FLAT_PATHS) \
	    FLAT_REPORT=$$(abspath $$@).part FLAT_CLOCKS=$(if $(5),$$(abspath $$(@:.rpt=.clocks))) \
	    FLAT_TILE_CLOCK=$(FLAT_TILE_CLOCK) FLAT_PORT_GROUPS='$(FLAT_PORTS_$(1))' \
	    $(STA_RUN) $(FLAT_ROOT)/scripts/flat_timing.tcl > $$(@:.rpt=.log) 2>&1 \
	    || { tail -20 $$(@:.rpt=.log); echo "flat timing: session $(1) $(2) $(3) failed"; exit 1; }
	@grep -q '^end$$$$' $$@.part || { echo "flat timing: $$@ is incomplete"; exit 1; }
	@mv $$@.part $$@
endef

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/core_$(mode)_$(corner).rpt))
CLOCK_REPORTS = $(foreach level,tile core,$(foreach mode,$(CLOCK_MODES_$(level)),$(foreach corner,$(CLOCK_CORNERS),\
                  $(CLOCK_DIR)/$(level)_$(mode)_$(corner).rpt)))

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,core,$(mode),$(corner),$(FLAT_DIR),))))
$(foreach level,tile core,$(foreach mode,$(CLOCK_MODES_$(level)),$(foreach corner,$(CLOCK_CORNERS),\
  $(eval $(call flat_session,$(level),$(mode),$(corner),$(CLOCK_DIR),clocks)))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: flat-timing clock-report

flat-timing: $(FLAT_REPORTS)
	$(PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py timing --dir $(FLAT_DIR) --modes $(FLAT_MODES) \
	    --corners $(FLAT_CORNERS) --tiles $(FLAT_TILE_COUNT) $(if $(filter 1,$(FLAT_TIMING_REPORT_ONLY)),--report-only)

clock-report: $(CLOCK_REPORTS)
	$(PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py clocks --dir $(CLOCK_DIR) \
	    --corners $(CLOCK_CORNERS) --tiles $(FLAT_TILE_COUNT) \
	    --modes $(foreach level,tile core,$(addprefix $(level):,$(CLOCK_MODES_$(level)))) \
	    --port-percent $(CLOCK_PORT_PERCENT) --port-ps $(CLOCK_PORT_PS) \
	    --slew-corner $(CLOCK_SLEW_CORNER) --slew-ps $(CLOCK_SLEW_PS)
