# =============================================================================
# report_placed.tcl   Placed timing at the slow corner and the placed DEF
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ---- Cell mix --------------------------------------------------------------------
set counts(scan) 0
set counts(gate) 0
set counts(other_flop) 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr counts(scan)
  } elseif {[string match ICG* $master]} {
    incr counts(gate)
  } elseif {[string match DFF* $master]} {
    incr counts(other_flop)
  }
}

# ---- Timing ------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set file [open $report w]
puts $file "scan flops $counts(scan), clock gates $counts(gate), other flops $counts(other_flop)"
close $file
report_units >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

puts "placed: scan flops $counts(scan), clock gates $counts(gate), other flops $counts(other_flop)"
puts "placed: worst setup slack [format %.1f [sta::worst_slack -max]],\
  TNS [format %.1f [sta::total_negative_slack -max]]"
