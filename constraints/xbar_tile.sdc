# ==============================================================================
# xbar_tile.sdc
# Crossbar plane timing constraints for every mode
# ==============================================================================

# Times are in ps and capacitances in fF, the units of the kit's Liberty.
# XBAR_MODE selects func or shift for sign-off, and abstract for the timing
# views, which must not count a driver on the clock pin into every arc.
# Without it the file gives the flow mode, which times at the functional clock
# and leaves scan_en free so that shift paths are built and hold-repaired.
if {[info exists ::env(XBAR_MODE)]} {
    set xbar_mode $::env(XBAR_MODE)
} else {
    set xbar_mode flow
}
if {$xbar_mode ni {func shift flow abstract}} {
    error "xbar_tile.sdc: unknown mode $xbar_mode"
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The tile's budgets follow from the top's at the slow corner with 5% derate.
#
#   lane_in   530 ps  the top's 470 ps, its input buffer in the north strip
#                     (about 35 ps) and up to 25 ps of wire to the tile pin
#   lane_out  550 ps  about 20 ps of wire in the south strip, the clamp under
#                     planes 6 and 7 (25 ps) and the output buffer (35 ps),
#                     ahead of the top's 470 ps
#   rv_*      400 ps  clock to output of the scheduler's registers (50 ps),
#                     about 300 ps across three tiles to u_tile0 and 50 ps of
#                     skew between the scheduler column and the tile
#   par_err   400 ps  the same route back to the input register of the error
#                     counters
#   scan_*   4500 ps  the top's 4000 ps and up to 500 ps of route and buffers
#                     from the west edge to u_tile7, in shift
#   scan_*    530 ps  the same 45% share of the functional clock outside
#                     shift, so that the flow builds the shift paths there
#   rst_n     500 ps  half of the top's 1000 ps bound on reset assertion,
#                     and the scan inputs' budget in shift
set lane_in_budget  530
set lane_out_budget 550
set rv_budget       400
set par_err_budget  400
set reset_bound     500
if {$xbar_mode eq "shift"} {
    set scan_budget 4500
} else {
    set scan_budget 530
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$xbar_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1176
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {$xbar_mode in {func abstract}} {
    # Scan and the reset bypass are idle in functional operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$xbar_mode eq "shift"} {
    # Chains shift and test_mode hands the reset to the pin
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$xbar_mode eq "flow"} {
    # The reset's way past the synchronizer serves shift alone, where
    # sign-off times it at 100 MHz. At the functional clock it only made
    # repair upsize the reset cones of every output register.
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port drivers, loads and derates
# ------------------------------------------------------------------------------

if {$xbar_mode ne "abstract"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# clk: lanes
# ------------------------------------------------------------------------------

set lane_inputs  [get_ports lane_in_*]
set lane_outputs [get_ports lane_out_*]

set_input_delay  {*}$clk_reference -max $lane_in_budget  $lane_inputs
set_input_delay  {*}$clk_reference -min 0                $lane_inputs
set_output_delay {*}$clk_reference -max $lane_out_budget $lane_outputs
set_output_delay {*}$clk_reference -min 0                $lane_outputs

# ------------------------------------------------------------------------------
# clk: route vector and parity errors
# ------------------------------------------------------------------------------

set_input_delay  {*}$clk_reference -max $rv_budget      [get_ports rv_*]
set_input_delay  {*}$clk_reference -min 0               [get_ports rv_*]
set_output_delay {*}$clk_reference -max $par_err_budget [get_ports par_err*]
set_output_delay {*}$clk_reference -min 0               [get_ports par_err*]

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

# test_mode is set before a test starts and never moves with the clocks
# running, so the flow gives it the whole period.
if {$xbar_mode eq "flow"} {
    set_input_delay {*}$clk_reference -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_reference -min 0            [get_ports scan_en]
    set_input_delay {*}$clk_reference -max 0            [get_ports test_mode]
    set_input_delay {*}$clk_reference -min 0            [get_ports test_mode]
}

set_input_delay  {*}$clk_reference -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

if {$xbar_mode eq "shift"} {
    # test_mode hands rst_n past the synchronizer to the registers. The
    # tester changes it at least 1,000 ps after a rising edge, which also
    # keeps the removal check of the bypassed synchronizer's reset pins.
    set_input_delay {*}$clk_reference -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$clk_reference -min 1000         [get_ports rst_n]
} else {
    # rst_n enters the tile's own synchronizer and asserts without a clock.
    # The top spends the other half of its bound on the way to the tile pin.
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
    # Release is synchronized, so no hold relation exists at the pin
    set_false_path -hold -from [get_ports rst_n]
}
