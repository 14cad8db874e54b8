# =============================================================================
# flow_core.mk   Router that runs the top's layout flow
# =============================================================================

# The top's flow runs on OpenROAD-flow-scripts with laypnr as its OpenROAD.
# laypnr draws no pictures and its databases open only in laypnr, so the
# placed picture is drawn by openroad from a DEF.
FC_ROUTER_EXE ?= $(shell command -v laypnr)
