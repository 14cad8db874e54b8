# =============================================================================
# write_views.tcl   DEF and netlist of one stage's database
# =============================================================================

set stage $::env(TILE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# Taps carry no logic, so the netlist for the equivalence check leaves them out
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/$stage.v
