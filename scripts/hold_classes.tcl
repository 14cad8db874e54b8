# ==============================================================================
# hold_classes.tcl
# Worst hold paths of every endpoint and hold buffer
# ==============================================================================

source [file join [file dirname [info script]] measure_session.tcl]

proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

# ------------------------------------------------------------------------------
# Worst hold path of every endpoint
# ------------------------------------------------------------------------------

file mkdir $out
set started [clock seconds]
report_checks -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
    -format json -digits 6 > $out/paths.json
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
puts "hold_classes: [llength $ends] endpoints in [expr {[clock seconds] - $started}] s"

# Slack of the worst endpoint path that each hold buffer lies on
set hold_buffers {}
foreach cell [get_cells hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        dict set hold_buffers [get_full_name $cell] 1
    }
}
set on_worst {}
foreach end $ends {
    set slack [$end slack]
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        if {[dict exists $hold_buffers $instance]
            && (![dict exists $on_worst $instance] || $slack < [dict get $on_worst $instance])} {
            dict set on_worst $instance $slack
        }
    }
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# A buffer whose own slack is below that of every endpoint path it lies on
# serves a worse endpoint through another branch, which only a search
# through its output finds.
set buffers [open $out/buffers.tsv w]
set through [open $out/through.json w]
puts $buffers "buffer\tcell\tslack_ps\ton_worst_ps"
set searched 0
dict for {name _} $hold_buffers {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slack [get_property $output slack_min]
    set seen [expr {[dict exists $on_worst $name] ? [sta::time_sta_ui [dict get $on_worst $name]] : ""}]
    puts $buffers [join [list $name [get_property [get_cells $name] ref_name] $slack $seen] \t]
    if {$seen eq "" || $slack < $seen - 0.01} {
        puts $through "buffer $name"
        puts $through [captured {report_checks -path_delay min -through $output -format json -digits 6}]
        incr searched
    }
}
close $buffers
close $through
puts "hold_classes: [dict size $hold_buffers] hold buffers, $searched searched through"

# ------------------------------------------------------------------------------
# Clock arrivals of the launching registers and tiles
# ------------------------------------------------------------------------------

set clocks [open $out/clocks.tsv w]
puts $clocks "pin\tclock\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
    foreach line [split [captured {report_arrival -digits 6 $pin}] \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            puts $clocks [join [list [get_full_name $pin] $clock $early $late] \t]
        }
    }
}
close $clocks

set summary [open $out/session.txt w]
puts $summary "level $level mode $mode corner $corner"
puts $summary "database $signoff/layout/final.odb"
puts $summary "parasitics $spef"
puts $summary "worst_hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts $summary "endpoints [llength $ends]"
puts $summary "seconds [expr {[clock seconds] - $started}]"
close $summary
puts "hold_classes: done"
