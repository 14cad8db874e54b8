# ==============================================================================
# eco_checks.mk
# Own checks and early run of the ECO top
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The ECO's routed top is a flow variant beside release 1.3's (eco). Its
# sign-off run extracts the top, and flat timing then prefers that extraction
# to the flow's where it is newer than the final database.
ECO_CORE_VARIANT  ?= feco
ECO_CORE_RESULTS   = $(BUILD)/flow_core/results/asap7/xbar_core/$(ECO_CORE_VARIANT)
ECO_CORE_SYNTH    ?= $(BUILD)/synth_eco/xbar_core/synth.v
ECO_SIGNOFF_DIR   ?= $(BUILD)/signoff/xbar_core_eco
ECO_SIGNOFF_FILE  ?= signoff/xbar_core_eco.toml
ECO_CHECK_TARGETS ?= tile-final tile-abstract tile-views core-feco

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

ECO_CHECK_DIR ?= $(BUILD)/eco
ECO_EARLY_DIR ?= $(BUILD)/signoff-early-final-core-eco

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The tiles are release 1.3's, so only the top's runs are made again. Each
# sub-make is given the top's inputs and its own output folders, so that the
# results of release 1.3 are never overwritten.
ECO_GATE_ARGS = GATE_CORE_VARIANT=$(ECO_CORE_VARIANT) GATE_CORE_STAGE=final \
                GATE_CORE_SYNTH=$(ECO_CORE_SYNTH) GATE_DIR=$(ECO_CHECK_DIR)/gatesim
ECO_FLAT_ARGS = FLAT_CORE_VARIANT=$(ECO_CORE_VARIANT) FLAT_SIGNOFF_core=$(ECO_SIGNOFF_DIR) \
                FLAT_DIR=$(ECO_CHECK_DIR)/flat_timing CLOCK_DIR=$(ECO_CHECK_DIR)/clock_report

ECO_GATE_TARGETS = gate-scan-core gate-reset-core-synth gate-reset-core-layout gate-power-core-layout

.PHONY: own-checks-eco gate-sims-eco flat-timing-eco clock-report-eco early-feco

own-checks-eco: $(ECO_CHECK_TARGETS)
	$(MAKE) -k gate-sims-eco flat-timing-eco clock-report-eco

gate-sims-eco: $(ECO_CORE_SYNTH) $(ECO_CORE_RESULTS)/6_final.v
	$(MAKE) $(ECO_GATE_ARGS) $(ECO_GATE_TARGETS)

flat-timing-eco:
	$(MAKE) $(ECO_FLAT_ARGS) flat-timing

clock-report-eco:
	$(MAKE) $(ECO_FLAT_ARGS) clock-report

# ------------------------------------------------------------------------------
# Early run on the final DEF
# ------------------------------------------------------------------------------

early-feco: $(ECO_CORE_RESULTS)/6_final.def
	$(SIGNOFF_RUN) $(ECO_SIGNOFF_FILE) --early $< --out $(ECO_EARLY_DIR)

# ------------------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------------------

# The same checks on the error port ECO's routed top, in build/eco15/
ECO15_CHECK_ARGS = ECO_CORE_VARIANT=feco15 ECO_CORE_SYNTH=$(BUILD)/synth_eco15/xbar_core/synth.v \
                   ECO_SIGNOFF_DIR=$(BUILD)/signoff/xbar_core_eco15 ECO_CHECK_DIR=$(BUILD)/eco15 \
                   ECO_SIGNOFF_FILE=signoff/xbar_core_eco15.toml ECO_EARLY_DIR=$(BUILD)/signoff-early-final-core-eco15

.PHONY: own-checks-eco15 early-feco15

own-checks-eco15: core-feco15
	$(MAKE) $(ECO15_CHECK_ARGS) ECO_CHECK_TARGETS= own-checks-eco

early-feco15: core-feco15
	$(MAKE) $(ECO15_CHECK_ARGS) ECO_CHECK_TARGETS= early-feco

# ------------------------------------------------------------------------------
# Release 1.6
# ------------------------------------------------------------------------------

# The same checks on the scan ECO's routed top, in build/eco16/
ECO16_CHECK_ARGS = ECO_CORE_VARIANT=feco16 ECO_CORE_SYNTH=$(BUILD)/synth_eco15/xbar_core/synth.v \
                   ECO_SIGNOFF_DIR=$(BUILD)/signoff/xbar_core_eco16 ECO_CHECK_DIR=$(BUILD)/eco16 \
                   ECO_SIGNOFF_FILE=signoff/xbar_core_eco16.toml ECO_EARLY_DIR=$(BUILD)/signoff-early-final-core-eco16

.PHONY: own-checks-eco16 early-feco16

own-checks-eco16: core-feco16
	$(MAKE) $(ECO16_CHECK_ARGS) ECO_CHECK_TARGETS= own-checks-eco

early-feco16: core-feco16
	$(MAKE) $(ECO16_CHECK_ARGS) ECO_CHECK_TARGETS= early-feco
