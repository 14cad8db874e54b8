# =============================================================================
# timing_view.tcl   Liberty view of the routed tile at one corner
# =============================================================================

# The session reads only its own corner's libraries. With two loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The abstract mode drops the driving cell on the inputs, which would else be
# counted into every arc of the model.
set ::env(XBAR_MODE) abstract
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Source latency stays out, so the model's arcs carry the tile's own tree
set_clock_latency -source 0 [all_clocks]
set corner $::env(TILE_VIEW_CORNER)
write_timing_model -library_name xbar_tile_$corner $::env(TILE_ABSTRACT_DIR)/xbar_tile_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3

# Mean arrival at the tile's registers behind its clock pin, which the top's
# tree adds to the pin's own arrival when it aligns the tiles
set insertion [open $::env(TILE_ABSTRACT_DIR)/xbar_tile_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion
