# =============================================================================
# flow_tools.mk   Router used by the layout flow
# =============================================================================

# The layout flow runs on OpenROAD-flow-scripts with laypnr in place of
# openroad. laypnr writes databases that openroad cannot read, so pictures are
# drawn by openroad from a DEF.
ROUTER_EXE ?= $(shell command -v laypnr)
VIEWER_EXE ?= $(shell command -v openroad)
