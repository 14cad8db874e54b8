# =============================================================================
# abstract.tcl   LEF abstract of the tile for the top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc

# The tile uses every layer up to M5 throughout, so each is closed over the
# whole outline and the top routes across on M6 and above.
write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT_DIR)/xbar_tile.lef
