# =============================================================================
# parasitics.tcl   Wire estimates of the tile, clock wires on M5
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree runs its long wires
# on M5, which has 19 ohm/um, so the estimate takes that layer.
set_wire_rc -clock -layer M5
