# =============================================================================
# vt_recover.tcl   SLVT cells back to LVT where setup allows
# =============================================================================

# A cell keeps its footprint and pins in every threshold flavour of the kit,
# so a routed database takes the swap without new wiring. Each SLVT cell is
# swapped where the worst setup path through it keeps the margin, in rounds,
# and cells whose paths then fall short go back until none does.
#
# The caller sets ::vt_recover_margin (ps) and ::vt_recover_report (file).
proc vt_recover_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recover_swap {inst from to} {
  set master [get_property $inst ref_name]
  replace_cell $inst [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
}

# ---- Candidates ---------------------------------------------------------------------
set guard 20
set candidates {}
set slvt 0
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    continue
  }
  incr slvt
  set slack [vt_recover_slack $inst]
  if {$slack >= $::vt_recover_margin + $guard} {
    lappend candidates [list $inst $slack]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]

# ---- Swaps in rounds -----------------------------------------------------------------
set swapped {}
set chunk 400
for {set first 0} {$first < [llength $candidates]} {incr first $chunk} {
  set round {}
  foreach entry [lrange $candidates $first [expr {$first + $chunk - 1}]] {
    set inst [lindex $entry 0]
    if {[vt_recover_slack $inst] < $::vt_recover_margin + $guard} {
      continue
    }
    vt_recover_swap $inst SL L
    lappend round $inst
  }
  foreach inst $round {
    if {[vt_recover_slack $inst] < $::vt_recover_margin} {
      vt_recover_swap $inst L SL
    } else {
      lappend swapped $inst
    }
  }
}

# ---- Back where the margin was lost ------------------------------------------------------
set returned 0
for {set pass 0} {$pass < 10} {incr pass} {
  set short {}
  foreach inst $swapped {
    if {[vt_recover_slack $inst] < $::vt_recover_margin} {
      lappend short $inst
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach inst $short {
    vt_recover_swap $inst L SL
    set swapped [lsearch -all -inline -not -exact $swapped $inst]
    incr returned
  }
}
if {[llength $short] > 0} {
  error "vt recovery: [llength $short] cells still short of the margin after $pass passes"
}

set report [open $::vt_recover_report w]
puts $report "SLVT cells: $slvt; candidates with [expr {$::vt_recover_margin + $guard}] ps: [llength $candidates]"
puts $report "moved to LVT: [llength $swapped] ($returned taken back)"
puts $report "worst setup slack: [format %.1f [sta::worst_slack -max]] ps"
close $report
puts "vt recovery: [llength $swapped] of $slvt SLVT cells moved to LVT, $returned taken back"
