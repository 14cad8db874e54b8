# =============================================================================
# eco_vt.tcl   Threshold recovery on the routed top
# =============================================================================

# Repair reaches for SLVT cells wherever a path is short at its moment, and
# many of those paths have room again once the top is routed and extracted.
# The swaps keep each cell's footprint and pins, so the wires stay as they
# are, and the final stage extracts and times the result again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

set ::vt_recover_margin $::env(FC_VT_RECOVER_MARGIN)
set ::vt_recover_report $::env(REPORTS_DIR)/eco_vt.rpt
source $::env(FC_ROOT)/flow/vt_recover.tcl
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
