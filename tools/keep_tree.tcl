# =============================================================================
# keep_tree.tcl   Router's repair told to keep the clock tree
# =============================================================================

# Under a skew limit the router's repair may rework the tree, which moves the
# mean register arrival after the tile clock pins were centred on it. Built
# again with -keep_tree and no limit, the tree stands through repair.
clock_tree_synthesis -keep_tree
