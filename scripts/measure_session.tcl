# ==============================================================================
# measure_session.tcl
# Sign-off database, parasitics and constraints of one mode
# ==============================================================================

set level   $::env(MEASURE_LEVEL)
set mode    $::env(MEASURE_MODE)
set corner  $::env(MEASURE_CORNER)
set signoff $::env(MEASURE_SIGNOFF)
set out     [file normalize $::env(MEASURE_OUT)]
set root    [file normalize $::env(MEASURE_ROOT)]

proc require {path} {
    if {![file readable $path]} {
        error "measure_session: $path is missing"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Sign-off's own session of this mode and corner names the libraries,
# including its edited register views and the tile views of the top.
set session [require $signoff/timing/$mode/$corner/sta.tcl]
set text [read [open $session]]
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    error "measure_session: no library list in $session"
}
suppress_message STA 1212
foreach library $libraries {
    read_liberty [require $library]
}
read_db [require $signoff/layout/final.odb]

set spef [require $signoff/parasitics/$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(XBAR_MODE) $mode
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc [require constraints/$level.sdc]
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
