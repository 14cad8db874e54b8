# =============================================================================
# feco_setup.tcl   Router's routed repair for the functional ECO
# =============================================================================

# The patched cones come from a netlist synthesized without wires, so their
# high-fanout nets reach the routed top unbuffered. The router's routed
# repair sizes and buffers the failing paths, routes the cells it touched
# and extracts again, with hold left to the last step.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

set_thread_count $::env(NUM_CORES)
repair_routed_timing -setup_margin $::env(FECO_SETUP_MARGIN) -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
report_worst_slack -max -digits 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
