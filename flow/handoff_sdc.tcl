# =============================================================================
# handoff_sdc.tcl   Resolved constraints of a routed level in one mode
# =============================================================================

# The constraints pick the register nearest the mean clock arrival as the
# reference of every port budget. The session loads the slow and the fast
# corner, as the flow did after the tree, so that the pick is the same.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::env(XBAR_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUTPUT)
report_checks -path_delay min_max -format end -group_path_count 3
