# =============================================================================
# report_final.tcl   Functional timing of the routed tile per corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Each corner gets the extraction of its own, as sign-off reads it. The
# parasitics are read again after the constraints, whose port loads would
# otherwise be timed without them.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::env(XBAR_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---- Slack -----------------------------------------------------------------------
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set file [open $report w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack [format %.1f [worst_slack -$side -scene $corner]]
    set total [format %.1f [total_negative_slack -$side -scene $corner]]
    puts $file [format "%-5s %-4s worst %7s ps  total %9s ps" $corner $side $slack $total]
  }
}
close $file
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
puts [exec head -4 $report]
