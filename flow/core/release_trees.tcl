# =============================================================================
# release_trees.tcl   Fanout trees free for sizing after global placement
# =============================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "fanout trees: $released buffers free for repair"
