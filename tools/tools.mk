# ==============================================================================
# tools.mk
# Tool commands and their common options
# ==============================================================================

THREADS ?= 4

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
SIGNOFF   ?= signoff
VERILATOR ?= verilator
PYTHON    ?= python3

# ------------------------------------------------------------------------------
# Kit libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first, as synthesis and the equivalence check read them
KIT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB_KIND = SIMPLE INVBUF AO OA SEQ
KIT_LIBS_SS  = $(foreach vt,LVT SLVT RVT,$(foreach kind,$(KIT_LIB_KIND),\
                 $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# SYNTH TOP OUT_DIR SDC [BLACKBOX ...] -- SOURCE ..., with SYNTH_LIBS in the environment
SYNTH         = SYNTH_LIBS="$(KIT_LIBS_SS)" $(GATESYN) tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl
SYNTH_VERSION = $(shell $(GATESYN) --version)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Kit cell models for the wrappers, read as libraries and never as tops
KIT_MODELS     = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_MODEL_ARGS = $(addprefix -v ,$(KIT_MODELS))

# SIM_RUN --top TOP SOURCE ... PLUSARG ...: compiles and runs in four states
SIM_RUN = $(POPPY) sim --threads $(THREADS) $(KIT_MODEL_ARGS)

VERILATOR_LINT  = $(VERILATOR) --lint-only -Wall -Wno-MULTITOP --timing
VERILATOR_BENCH = $(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# EQ_REFERENCE TOP OUT SOURCE ...: word-level reference without scan outputs
EQ_REFERENCE = $(GATESYN) ref --threads $(THREADS) --remove-port scan_out
EQ_JOB_tile  = tools/eq_tile.yaml
EQ_JOB_core  = tools/eq_core.yaml
EQ_RUN       = $(EQCHECK) --config
EQ_VERSION   = $(shell $(EQCHECK) --version)

# ------------------------------------------------------------------------------
# Static timing
# ------------------------------------------------------------------------------

# STA_RUN SCRIPT: one timing session. The router reads the flat top with
# every tile and its parasitics in about 20 s, many times faster than sta.
STA_THREADS ?= $(THREADS)
STA_RUN      = $(LAYPNR) -no_init -no_splash -threads $(STA_THREADS) -exit

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
