# =============================================================================
# fill_cells.tcl   Decap and fill ahead of detailed routing
# =============================================================================

# The decap cells carry M1 shapes. Placed after routing they can sit too close
# to the router's M1 pin access, so the rows are filled first.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
