# ==============================================================================
# xbar_core.sdc
# Switching core timing constraints for every mode
# ==============================================================================

# Times are in ps and capacitances in fF, the units of the kit's Liberty.
# XBAR_MODE selects func, func_sw_off or shift for sign-off. Without it the
# file gives the flow mode, which times at the functional clock and leaves
# scan_en and test_mode free so that shift paths are built and hold-repaired.
if {[info exists ::env(XBAR_MODE)]} {
    set xbar_mode $::env(XBAR_MODE)
} else {
    set xbar_mode flow
}
if {$xbar_mode ni {func func_sw_off shift flow}} {
    error "xbar_core.sdc: unknown mode $xbar_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$xbar_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1176
}
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000       [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {$xbar_mode in {func func_sw_off}} {
    # Scan and the reset bypass are idle in functional operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$xbar_mode eq "func_sw_off"} {
    # Planes 6 and 7 are isolated, so their clamps hold every output at zero
    set_case_analysis 1 [get_ports iso_req]
}
if {$xbar_mode eq "shift"} {
    # Chains shift and test_mode hands the resets to the pins
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    # Test runs with every plane powered and isolation off, so the clamps pass
    set_case_analysis 0 [get_ports iso_req]
}

# ------------------------------------------------------------------------------
# Port drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# clk: lanes
# ------------------------------------------------------------------------------

set lane_inputs  [get_ports lane_in_*]
set lane_outputs [get_ports lane_out_*]

set_input_delay  {*}$clk_reference -max 470 $lane_inputs
set_input_delay  {*}$clk_reference -min 0   $lane_inputs
set_output_delay {*}$clk_reference -max 470 $lane_outputs
set_output_delay {*}$clk_reference -min 0   $lane_outputs

# ------------------------------------------------------------------------------
# clk: requests and grants
# ------------------------------------------------------------------------------

set request_inputs [get_ports {req_valid* req_dest*}]
set grant_outputs  [get_ports {req_ready gnt_valid* gnt_dest* gnt_plane*}]

set_input_delay  {*}$clk_reference -max 530 $request_inputs
set_input_delay  {*}$clk_reference -min 0   $request_inputs
set_output_delay {*}$clk_reference -max 530 $grant_outputs
set_output_delay {*}$clk_reference -min 0   $grant_outputs

# ------------------------------------------------------------------------------
# clk: pass-through bus
# ------------------------------------------------------------------------------

set_input_delay  {*}$clk_reference -max 590 [get_ports pt_in*]
set_input_delay  {*}$clk_reference -min 0   [get_ports pt_in*]
set_output_delay {*}$clk_reference -max 590 [get_ports pt_out*]
set_output_delay {*}$clk_reference -min 0   [get_ports pt_out*]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_reference -max 4000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 38 shift on clk and chain 39 on ring_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set ring_scan_input   [get_ports {scan_in[39]}]
set ring_scan_output  [get_ports {scan_out[39]}]

# Shift runs at 10 ns. The flow mode gives the scan ports the whole
# functional period instead of a share of it, because the 470 ps share leaves
# less than the tile's own way from scan_in to its first flop after the wire
# from the west edge to u_tile7. The whole period still keeps those wires
# buffered and is tighter than shift.
if {$xbar_mode eq "shift"} {
    set scan_budget 4000
} elseif {$xbar_mode eq "flow"} {
    set scan_budget 0
} else {
    set scan_budget 470
}

# test_mode is set before a test starts and never moves with the clocks
# running, and every sign-off mode holds it by case analysis. The flow times
# only its hold paths, because its setup paths end on the tiles' reset pins
# behind the synchronizer bypass.
if {$xbar_mode eq "flow"} {
    set_input_delay {*}$clk_reference -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_reference -min 0            [get_ports scan_en]
    set_input_delay {*}$clk_reference -min 0            [get_ports test_mode]
}

set_input_delay  {*}$clk_reference  -max $scan_budget $core_scan_inputs
set_input_delay  {*}$clk_reference  -min 0            $core_scan_inputs
set_output_delay {*}$clk_reference  -max $scan_budget $core_scan_outputs
set_output_delay {*}$clk_reference  -min 0            $core_scan_outputs
set_input_delay  {*}$ring_reference -max 4000         $ring_scan_input
set_input_delay  {*}$ring_reference -min 0            $ring_scan_input
set_output_delay {*}$ring_reference -max 4000         $ring_scan_output
set_output_delay {*}$ring_reference -min 0            $ring_scan_output

# The functional modes hold scan_en at 0. The placement check proves both
# chain ends on the netlist, and hold stays timed on both.
if {$xbar_mode in {func func_sw_off}} {
    # Every load of a clk scan input is the scan data pin of a chain's first
    # flop, in the top or inside a tile, whose scan enable is scan_en, so it
    # is never captured. The tile's timing view carries no such condition.
    set_false_path -setup -from $core_scan_inputs
    # A scan output carries a chain's last flop, which the tester reads only
    # while shifting
    set_false_path -setup -to $core_scan_outputs
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n sw_rst_n ring_rst_n}]

if {$xbar_mode eq "shift"} {
    # test_mode hands rst_n and ring_rst_n past the synchronizers to the
    # registers. The tester holds the resets deasserted through every shift
    # and changes them 1,000 to 4,000 ps after a rising edge, so they are
    # inputs of their clocks. The 1,000 ps also keep the removal check of the
    # bypassed synchronizers' own reset pins.
    set_input_delay  {*}$clk_reference  -max 4000 [get_ports {rst_n sw_rst_n}]
    set_input_delay  {*}$clk_reference  -min 1000 [get_ports {rst_n sw_rst_n}]
    set_input_delay  {*}$ring_reference -max 4000 [get_ports ring_rst_n]
    set_input_delay  {*}$ring_reference -min 1000 [get_ports ring_rst_n]
    # rst_n also reaches the ring side's synchronizer of the core reset, a
    # crossing into ring_clk. The bound counts from the clk pin, so it holds
    # the tester's 4,000 ps, the tree's insertion up to the mean register
    # (up to one period) and the crossing's own clk period.
    set_max_delay [expr {4000 + 2 * 1176}] -ignore_clock_latency -from [get_ports rst_n] \
        -to [get_clocks ring_clk]
    # Likewise ring_rst_n reaches the clk side's synchronizer of the ring
    # reset, which stops the error port clears, a crossing into clk
    set_max_delay [expr {4000 + 2 * 1176}] -ignore_clock_latency -from [get_ports ring_rst_n] \
        -to [get_clocks clk]
} else {
    # Resets enter through synchronizers and assert without a clock. The
    # bound makes every synchronizer see the assertion within one clk cycle.
    set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
    # Release is synchronized, so no hold relation exists at the pins
    set_false_path -hold -from $reset_inputs
}

# iso_req has no clock. Its synchronizer for the scheduler gets the reset bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports iso_req]
set clamps [get_pins {u_clamp6.g_bit*.u_and/Y u_clamp7.g_bit*.u_and/Y}]

# The clamps below planes 6 and 7 act on iso_req without a register, on their
# way to the lane and scan ports and to the error counters. iso_req may rise
# while cells of those planes are in flight, so a clamp can cut a beat or a
# parity pulse at any point of a cycle. Cut beats leave at the ports and are
# counted as isolation losses, and cut parity pulses enter a two-stage
# synchronizer in the error counters. 2000 ps, port budgets included, puts
# the clamps in force within the two cycles of the scheduler's synchronizer,
# which the isolation loss count assumes, and well ahead of the rail cut at
# least 16 cycles (18.8 ns) later.
set_max_delay 2000 -ignore_clock_latency -from [get_ports iso_req] -through $clamps
# Isolation is asynchronous at the pin, so no hold relation exists there
set_false_path -hold -from [get_ports iso_req]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing passes a two-stage
# synchronizer or data held under a synchronized handshake, which must settle
# within one clk period so that it is stable before the handshake completes.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks have no phase relation, so no hold check applies between them
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
