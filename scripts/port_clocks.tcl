# ==============================================================================
# port_clocks.tcl
# Clock arrivals at port registers and tile pins
# ==============================================================================

# Sourced by flat_timing.tcl once the level is timed. Every arrival is that of
# the rising clock edge, taken midway between its early and late value.
set clocks_file [open $::env(FLAT_CLOCKS) w]
puts $clocks_file "session\tlevel $level mode $mode corner $corner"

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [format %.3f [expr {($early + $late) / 2.0}]]
}

proc slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
        return ""
    }
    return [format %.3f $value]
}

# ------------------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------------------

# Edge-triggered registers only, which leaves out the latches of the clock
# gates
set register_clock [dict create]
set register_pins  [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    puts $clocks_file [format "clock\t%s\t%.3f" $name [get_property $clock period]]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [arrival $pin]
        set value [slew $pin]
        if {$time eq "" || $value eq ""} {
            puts $clocks_file "untimed\t$name\t[get_full_name $pin]"
            continue
        }
        set label [get_full_name [$pin instance]]
        dict set register_clock $label $name
        dict set register_pins [get_full_name $pin] 1
        puts $clocks_file [format "reg\t%s\t%s\t%.3f\t%s" $name $label [expr {$time - $edge}] $value]
    }
}

# ------------------------------------------------------------------------------
# Other clock pins
# ------------------------------------------------------------------------------

# The clock gates' pins, and any register left out above, count for the
# clock-pin slew but not for the arrivals.
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    set pin_name [get_full_name $pin]
    if {[dict exists $register_pins $pin_name]} {
        continue
    }
    set value [slew $pin]
    foreach clock [get_property $pin clocks] {
        if {$value eq ""} {
            puts $clocks_file "untimed\t[get_name $clock]\t$pin_name"
            continue
        }
        puts $clocks_file "sink\t[get_name $clock]\t[get_full_name [$pin instance]]\t$value"
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The router's fanout and fanin walks stop at a tile's pins, so the walk is
# taken on from each tile pin that a net of the cone reaches: inputs of a
# tile on the way in, outputs of a tile on the way out.
proc cone_registers {direction start} {
    global register_clock
    set frontier [list $start]
    set visited {}
    set found {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        if {$direction eq "in"} {
            set ends  [get_fanout -from $item -endpoints_only]
            set cone  [get_fanout -from $item]
            set side  output
            set entry input
        } else {
            set ends  [get_fanin -to $item -startpoints_only]
            set cone  [get_fanin -to $item]
            set side  input
            set entry output
        }
        foreach pin $ends {
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set label [get_full_name [$pin instance]]
            if {[dict exists $register_clock $label] && $label ni $found} {
                lappend found $label
            }
        }
        foreach pin $cone {
            if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne $side} {
                continue
            }
            foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                set label [get_full_name $other]
                if {[get_property $other is_hierarchical] && [get_property $other direction] eq $entry
                    && $label ni $visited} {
                    lappend visited $label
                    lappend frontier $other
                }
            }
        }
    }
    return $found
}

# FLAT_PORT_GROUPS holds GROUP:INPUTS:OUTPUTS words, with the port patterns
# of each side parted by commas. An input's registers are the first after it
# and an output's the last before it.
foreach group $::env(FLAT_PORT_GROUPS) {
    lassign [split $group :] group_name inputs outputs
    foreach {direction patterns} [list in $inputs out $outputs] {
        foreach pattern [split $patterns ,] {
            if {$pattern eq ""} {
                continue
            }
            set ports [get_ports -quiet $pattern]
            if {![llength $ports]} {
                error "port_clocks: no port matches $pattern"
            }
            foreach port $ports {
                set port_name [get_full_name $port]
                set found [cone_registers $direction $port]
                if {![llength $found]} {
                    puts $clocks_file "portless\t$group_name\t$direction\t$port_name"
                }
                foreach label $found {
                    puts $clocks_file "port\t$group_name\t$direction\t$port_name\t$label"
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# The arrival at a clock pin is taken at the first cells behind it, since a
# port or a hierarchical pin carries no timing of its own.
proc first_loads {start pattern} {
    set loads {}
    foreach pin [get_fanout -from $start -pin_levels 1] {
        if {[string match $pattern [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        error "port_clocks: no cell behind [get_full_name $start]"
    }
    return $loads
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach pin [first_loads $source */*] {
            puts $clocks_file "clockpin\t[get_name $clock]\t[get_full_name $pin]\t[arrival $pin]"
        }
    }
}

foreach tile $tiles {
    foreach pin [first_loads [get_pins $tile/$::env(FLAT_TILE_CLOCK)] $tile/*/*] {
        puts $clocks_file "tileclk\t$tile\t[get_full_name $pin]\t[arrival $pin]"
    }
}

puts $clocks_file "end"
close $clocks_file
