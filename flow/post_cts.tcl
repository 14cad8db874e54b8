# =============================================================================
# post_cts.tcl   Port budgets against the built tree, then repair
# =============================================================================

# The constraints place every port delay at the mean clock arrival of the
# registers, which they can only find once the tree stands. Without this the
# ports are timed against an ideal clock and hold repair pads every lane input
# by the whole insertion delay.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
