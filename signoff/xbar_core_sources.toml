# ==============================================================================
# xbar_core_sources.toml
# Bump feed points of the core's supplies
# ==============================================================================

# The floorplan writes the bump array's feed points, one on each M9 strap
# under each pad (50 um pitch, VDD_SW only over u_tile6 and u_tile7), to
# build/flow_core/power/power_sources.toml, which a whole run names in place
# of this file. Runs that reach no drop analysis read this empty table.
[power]
