# =============================================================================
# repair_limits.tcl   Cell and fanout limits for the placement repairs
# =============================================================================

# The flow's repair after detailed placement sets no cell limits of its own,
# so the barred cells are barred again here for every repair of the stage.
set_dont_use $::env(DONT_USE_CELLS)

# The widest nets get trees by location before placement. Repair keeps the
# rest of the nets, and the trees it splits, within this fanout.
set_max_fanout $::env(FC_MAX_FANOUT) [current_design]
