# =============================================================================
# feco_cells.tcl   Cell table of a layout database
# =============================================================================

read_db $::env(FECO_DATABASE)
set file [open $::env(FECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set kind [expr {[$master isBlock] ? "block" : [string tolower [$master getType]]}]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  puts $file [list [$inst getName] [$master getName] $x $y [$inst getOrient] $kind $clock]
}
close $file

# ---- Global route overflow -----------------------------------------------------------
# The same scratch route of every net on both databases, wires taken off in
# this session only, so that the ECO's overflow is judged against the
# release on equal terms
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion
