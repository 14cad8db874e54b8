# ==============================================================================
# slvt_slack.tcl
# Worst setup slack through every SLVT cell
# ==============================================================================

source [file join [file dirname [info script]] measure_session.tcl]

file mkdir $out
set started [clock seconds]
set table [open $out/slvt.tsv w]
puts $table "instance\tcell\tslack_ps"
set cells 0
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_SL$} $master]} continue
    set worst ""
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $table [join [list [get_full_name $instance] $master $worst] \t]
    incr cells
}
close $table

set summary [open $out/session.txt w]
puts $summary "level $level mode $mode corner $corner"
puts $summary "database $signoff/layout/final.odb"
puts $summary "parasitics $spef"
puts $summary "worst_setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "slvt_cells $cells"
puts $summary "seconds [expr {[clock seconds] - $started}]"
close $summary
puts "slvt_slack: $cells SLVT cells"
