# ==============================================================================
# write_netlist.tcl
# Netlist of a layout database for simulation
# ==============================================================================

read_db $::env(GATE_DATABASE)
write_verilog $::env(GATE_NETLIST)
