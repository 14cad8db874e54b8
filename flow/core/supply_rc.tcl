# =============================================================================
# supply_rc.tcl   Resistance of M8 and M9 for the flow's drop analysis
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis on a grid that reaches them. The values are those of the kit's
# extraction rules at minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
