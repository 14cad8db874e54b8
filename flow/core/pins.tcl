# =============================================================================
# pins.tcl   Top pins at the places the floorplan derived
# =============================================================================

source $::env(FC_FLOORPLAN_TCL)

set block  [ord::get_db_block]
set placed 0
set file   [open $fc_pins_file r]
while {[gets $file line] >= 0} {
  lassign $line name layer x y
  if {[$block findBTerm $name] == "NULL"} {
    error "pins: port $name is not in the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
close $file

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed pins placed for $ports ports"
}
puts "pins: $placed pins placed"
