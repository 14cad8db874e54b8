# ==============================================================================
# power_area.mk
# Power, hold buffers and SLVT slack of a sign-off run
# ==============================================================================

PA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PA_BUILD   ?= build
PA_SIGNOFF  = $(PA_BUILD)/signoff
PA_DIR      = $(PA_BUILD)/power_area
PA_TIMER   ?= openroad
PA_PYTHON  ?= python3

PA_LEVELS := xbar_tile xbar_core
PA_MODES  := func shift

# Hold at the fast corner, setup slack of SLVT cells at the slow one
PA_HOLD_CORNER := FF
PA_SLVT_CORNER := SS

PA_MACRO_xbar_tile :=
PA_MACRO_xbar_core := --macro xbar_tile

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# pa_session SCRIPT,LEVEL,MODE,CORNER,FOLDER
define pa_session
$(5)/$(2)_$(3)/session.txt: $(PA_SIGNOFF)/$(2)/layout/final.odb $(PA_ROOT)/scripts/$(1).tcl \
                            $(PA_ROOT)/scripts/measure_session.tcl $(PA_ROOT)/constraints/$(2).sdc
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "power-area: $(1) $(2) $(3) $(4)"
	@cd $$(@D) && MEASURE_LEVEL=$(2) MEASURE_MODE=$(3) MEASURE_CORNER=$(4) \
	    MEASURE_SIGNOFF=$$(abspath $(PA_SIGNOFF)/$(2)) MEASURE_OUT=. MEASURE_ROOT=$(PA_ROOT) \
	    $(PA_TIMER) -no_init -no_splash -threads 1 -exit $(PA_ROOT)/scripts/$(1).tcl > session.log 2>&1 \
	    || { tail -20 session.log; echo "power-area: $(1) $(2) $(3) failed"; rm -f session.txt; exit 1; }
	@test -s $$@ || { echo "power-area: $(1) $(2) $(3) wrote no summary"; exit 1; }
endef

PA_HOLD_SESSIONS = $(foreach level,$(PA_LEVELS),$(foreach mode,$(PA_MODES),$(PA_DIR)/hold/$(level)_$(mode)/session.txt))
PA_SLVT_SESSIONS = $(foreach level,$(PA_LEVELS),$(foreach mode,$(PA_MODES),$(PA_DIR)/slvt/$(level)_$(mode)/session.txt))

$(foreach level,$(PA_LEVELS),$(foreach mode,$(PA_MODES),\
  $(eval $(call pa_session,hold_classes,$(level),$(mode),$(PA_HOLD_CORNER),$(PA_DIR)/hold))\
  $(eval $(call pa_session,slvt_slack,$(level),$(mode),$(PA_SLVT_CORNER),$(PA_DIR)/slvt))))

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

.PHONY: power-area power-area-power power-area-hold power-area-slvt

power-area: power-area-power power-area-hold power-area-slvt

power-area-power:
	@mkdir -p $(PA_DIR)
	$(foreach level,$(PA_LEVELS),\
	  $(PA_PYTHON) $(PA_ROOT)/scripts/power_groups.py $(PA_SIGNOFF)/$(level) \
	    --json $(PA_DIR)/power_$(level).json | tee $(PA_DIR)/power_$(level).txt;)

power-area-hold: $(PA_HOLD_SESSIONS)
	$(foreach level,$(PA_LEVELS),\
	  $(PA_PYTHON) $(PA_ROOT)/scripts/hold_classes.py $(PA_MACRO_$(level)) --json $(PA_DIR)/hold_$(level).json \
	    $(foreach mode,$(PA_MODES),$(PA_DIR)/hold/$(level)_$(mode)) | tee $(PA_DIR)/hold_$(level).txt;)

power-area-slvt: $(PA_SLVT_SESSIONS)
	$(PA_PYTHON) $(PA_ROOT)/scripts/slvt_slack.py --json $(PA_DIR)/slvt.json \
	  $(foreach level,$(PA_LEVELS),$(foreach mode,$(PA_MODES),$(PA_DIR)/slvt/$(level)_$(mode))) | tee $(PA_DIR)/slvt.txt
