# =============================================================================
# handoff_liberty.tcl   Liberty view of a routed level at one corner
# =============================================================================

# The session reads only its own corner's libraries, the tile's view of that
# corner among them. With two corners loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the chip top.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# ---- Constraints without input drivers -----------------------------------------------
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock's included, so the view is written from a copy of the
# constraints without the set_driving_cell lines.
set source [open $::env(HANDOFF_SDC) r]
set lines  [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff_liberty: $::env(HANDOFF_SDC) has no set_driving_cell line to leave out"
}
set copy [open $::env(HANDOFF_SDC_COPY) w]
puts -nonewline $copy [join $kept \n]
close $copy

set ::env(XBAR_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_COPY)
set_propagated_clock [all_clocks]

# ---- View --------------------------------------------------------------------------
# Source latency stays out, so the arcs carry the block's own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY_NAME) $::env(HANDOFF_LIBRARY)
report_checks -path_delay min_max -format end -group_path_count 3
