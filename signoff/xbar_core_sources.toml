# ==============================================================================
# xbar_core_sources.toml
# Bump feed points of the core's supplies
# ==============================================================================

# The flow's bump plan rewrites this file from the placed grid, with one feed
# point on the M9 straps under each VDD bump and each VDD_SW bump (50 um
# pitch, VDD_SW only over u_tile6 and u_tile7). Until then the grid is fed over
# its top straps.
[power]
