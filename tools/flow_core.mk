# =============================================================================
# flow_core.mk   Router that runs the top's layout flow
# =============================================================================

# The top's flow runs on OpenROAD-flow-scripts with laypnr as its OpenROAD.
# laypnr draws no pictures and its databases open only in laypnr, so the
# placed picture is drawn by openroad from a DEF.
FC_ROUTER_EXE ?= $(shell command -v laypnr)

# Options of the router's tree builder that OpenROAD's lacks. It keeps about
# 90 ps of the skew limit back for legalizing and routing (CTS-0911), so a
# tighter limit is not kept. Without inverters the registers' arrivals at the
# slow corner spread over 60 ps from the tenth to the ninetieth percentile,
# against 120 ps with them.
FC_CTS_ARGS ?= -max_skew 90 -no_inverters

# Hook that has the router's repair keep the standing clock tree
FC_KEEP_TREE_TCL ?= $(FC_ROOT)/tools/keep_tree.tcl

# Setup repair of the routed functional ECO, by the router's own routed
# repair, which sizes, buffers, routes and extracts in rounds
FC_FECO_SETUP_TCL ?= $(FC_ROOT)/tools/feco_setup.tcl
