# ==============================================================================
# synth.tcl
# gatesyn script for one level at the slow corner
# ==============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR SDC [BLACKBOX ...] -- SOURCE ...
set split   [lsearch -exact $argv --]
lassign [lrange $argv 0 2] top out_dir sdc
set boxes   [lrange $argv 3 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first and sets the units. SLVT is allowed on critical paths. RVT is
# read only for the wrappers' kit cells, which the RTL instantiates.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Flip-flops without a scan twin stay out, so that the flow can swap every
# register for SDFH. DFFASRHQN stays in for the reset synchronizers, which are
# never scanned. The small xp cells are barred as the platform bars them.
set_dont_use {
    *_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DHLx* DLLx*
    SDF* ICG*
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 4

# Registers pair by name and polarity with the RTL, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay findable by name in the flat netlist
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL places are kept, also where an enable is constant
set_dont_touch [get_cells -hierarchical *u_icg*]

# Reset bypass cells stay as drawn, so that case analysis on test_mode cuts rst_n
set_dont_touch [get_cells -hierarchical *u_bypass_*]

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results             > $out_dir/results.txt
report_cell_usage -flat    > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5  > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/synth.v
