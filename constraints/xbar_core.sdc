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

# Outside shift the scan ports keep the 40% share of the period that shift
# gives them, so that the flow builds the shift paths at the functional clock.
if {$xbar_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 470
}

# test_mode is set before a test starts and never moves with the clocks
# running, so the flow gives it the whole period.
if {$xbar_mode eq "flow"} {
    set_input_delay {*}$clk_reference -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_reference -min 0            [get_ports scan_en]
    set_input_delay {*}$clk_reference -max 0            [get_ports test_mode]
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

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n sw_rst_n ring_rst_n}]

# Resets enter through synchronizers and assert without a clock. The bound
# makes every synchronizer see the assertion within one clk cycle.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Release is synchronized, so no hold relation exists at the pins
set_false_path -hold -from $reset_inputs

# iso_req has no clock. Its synchronizer for the scheduler gets the reset bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports iso_req]
# The clamps below planes 6 and 7 act on iso_req without a register. The power
# controller waits 16 cycles before cutting the rail, so 2000 ps to the clamped
# ports, their 470 ps budget included, is ample and still keeps the tree short.
set clamped_outputs {lane_out_*_p6* lane_out_*_p7*}
for {set chain 24} {$chain < 32} {incr chain} {
    lappend clamped_outputs "scan_out\[$chain\]"
}
set_max_delay 2000 -ignore_clock_latency -from [get_ports iso_req] -to [get_ports $clamped_outputs]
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
