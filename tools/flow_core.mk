# =============================================================================
# flow_core.mk   Router that runs the top's layout flow
# =============================================================================

# The top's flow runs on OpenROAD-flow-scripts with laypnr as its OpenROAD.
# laypnr draws no pictures and its databases open only in laypnr, so the
# placed picture is drawn by openroad from a DEF.
FC_ROUTER_EXE ?= $(shell command -v laypnr)

# Options of the router's tree builder that OpenROAD's lacks. It keeps about
# 90 ps of the skew limit back for legalizing and routing (CTS-0911), so a
# tighter limit is not kept.
FC_CTS_ARGS ?= -max_skew 90
