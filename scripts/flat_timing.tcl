# ==============================================================================
# flat_timing.tcl
# Timing of one level, mode and corner
# ==============================================================================

# Each session reads exactly one corner's libraries. With both corners in
# one session the router timed the fast view with slow delays.
set started [clock seconds]
set level   $::env(FLAT_LEVEL)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)

proc require {path} {
    if {![file readable $path]} {
        error "flat_timing: $path is missing"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# OpenROAD links only onto a technology, and keeps the tile instances only
# with -hier, so it is given the kit's LEF. The router links the netlists
# from Liberty alone and keeps the hierarchy without it.
set lefs [expr {[info exists ::env(FLAT_LEFS)] ? $::env(FLAT_LEFS) : ""}]
foreach lef $lefs {
    read_lef [require $lef]
}
foreach library $::env(FLAT_LIBS) {
    read_liberty [require $library]
}

# The tile module is the definition of every tile instance, so the top is
# timed through the tiles' own cells and clock trees.
read_verilog [require $::env(FLAT_NETLIST)]
set tile_module ""
if {[info exists ::env(FLAT_TILE_NETLIST)] && $::env(FLAT_TILE_NETLIST) ne ""} {
    read_verilog [require $::env(FLAT_TILE_NETLIST)]
    set tile_module $::env(FLAT_TILE_MODULE)
}
if {[llength $lefs]} {
    link_design -hier $::env(FLAT_TOP)
} else {
    link_design $::env(FLAT_TOP)
}

set tiles {}
if {$tile_module ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $tile_module} {
            lappend tiles [get_full_name $cell]
        }
    }
    if {![llength $tiles]} {
        error "flat_timing: no instance of $tile_module in $::env(FLAT_TOP)"
    }
    set tiles [lsort -dictionary $tiles]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set parasitics [list [list $::env(FLAT_TOP) [require $::env(FLAT_SPEF)]]]
read_spef [lindex $parasitics 0 1]
foreach tile $tiles {
    lappend parasitics [list $tile [require $::env(FLAT_TILE_SPEF)]]
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
foreach entry $parasitics {
    puts "flat_timing: parasitics of [lindex $entry 0] from [lindex $entry 1]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints take the mode from XBAR_MODE, and pick the port reference
# register from the propagated tree once the tree is marked as built.
set ::env(XBAR_MODE) $mode
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report_name $::env(FLAT_REPORT)
set path_count  $::env(FLAT_PATHS)
set report [open $report_name w]
puts $report "session level $level mode $mode corner $corner top $::env(FLAT_TOP) tiles [llength $tiles]"
foreach library $::env(FLAT_LIBS) {
    puts $report "library $library"
}
foreach entry $parasitics {
    puts $report "parasitics [lindex $entry 0] [lindex $entry 1]"
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: parasitic annotation summary not understood"
}
puts $report "annotation unannotated $unannotated partial $partial"

foreach {check side} {setup max hold min} {
    puts $report [format "%s wns %.3f tns %.3f violations %d" $check \
        [sta::worst_slack -$side] [sta::total_negative_slack -$side] \
        [sta::endpoint_violation_count $side]]
}

# Domain of a pin: the tile instance that holds it, or the top
proc domain {name} {
    global tiles
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $head in $tiles} {
        return $head
    }
    return top
}

foreach {check side} {setup max hold min} {
    set rank 0
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
        set domains {}
        foreach point [get_property $end points] {
            set here [domain [get_full_name [get_property $point pin]]]
            if {[lindex $domains end] ne $here} {
                lappend domains $here
            }
        }
        set crosses [expr {[llength [lsort -unique $domains]] > 1 ? "yes" : "no"}]
        puts $report [join [list path $check [incr rank] [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            $crosses [join $domains >]] "\t"]
    }
}

set details [regsub {\.rpt(\.part)?$} $report_name .paths]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $details
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $details

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
    source [file join [file dirname [info script]] port_clocks.tcl]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

set peak unknown
if {![catch {open /proc/self/status} status]} {
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak
    close $status
}
puts $report "runtime seconds [expr {[clock seconds] - $started}] peak_kb $peak"
puts $report "end"
close $report
