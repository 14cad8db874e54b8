# =============================================================================
# macros.tcl   Tiles on the row at their derived origins
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

set block [ord::get_db_block]

# Every block instance must have a place in the floorplan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $fc_tiles [$inst getName]]} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}

dict for {name place} $fc_tiles {
  lassign $place x y orientation
  set inst [$block findInst $name]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock]} {
    error "macros: $name is not a block instance"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: $name at $x $y $orientation"
}
