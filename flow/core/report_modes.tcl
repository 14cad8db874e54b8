# =============================================================================
# report_modes.tcl   Placed timing of one sign-off mode
# =============================================================================

# The flow runs on the constraints' flow mode. Each sign-off mode is timed
# here in a session of its own, since constraints cannot be unloaded.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(XBAR_MODE) $::env(FC_MODE)
read_sdc $::env(FC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_$::env(FC_MODE).rpt
set file [open $report w]
puts $file [format "%-10s setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $::env(FC_MODE) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 50 -digits 1 >> $report
