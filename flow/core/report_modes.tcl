# =============================================================================
# report_modes.tcl   Timing of one sign-off mode at one stage
# =============================================================================

# The flow runs on the constraints' flow mode. Each sign-off mode is timed
# here in a session of its own, since constraints cannot be unloaded.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FC_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. The wires are therefore
# timed first, by the extraction of a routed design or by estimate, and once
# more after the constraints, whose port loads change them.
set spef $::env(RESULTS_DIR)/$stage.spef
proc parasitics {spef} {
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set built [expr {$stage ne "3_place"}]
if {$built} {
  set_propagated_clock [all_clocks]
}
parasitics $spef
set ::env(XBAR_MODE) $::env(FC_MODE)
set ::clock_tree_built $built
read_sdc $::env(FC_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
parasitics $spef

set report $::env(REPORTS_DIR)/${stage}_timing_$::env(FC_MODE).rpt
set file [open $report w]
puts $file [format "%-11s %-9s setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints, hold WNS %.1f ps" \
  $::env(FC_MODE) $stage [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max] [sta::worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 50 -digits 1 >> $report
if {$built} {
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
