# ==============================================================================
# grid_study.tcl
# Static drop of one supply net for a grid or bump plan
# ==============================================================================

# A planning model, not a sign-off figure: it solves the routed database's
# grid with the sign-off layer and cut resistances, the cell powers of a
# sign-off power run and feed points under the pads of a bump map, after an
# optional script of grid edits. Inputs come from the environment.
set net_name  $::env(GS_NET)
set bump_file $::env(GS_BUMPS)
set pad       $::env(GS_PAD)
set tile_mw   $::env(GS_TILE_MW)
set scale     [expr {[info exists ::env(GS_SCALE)] ? $::env(GS_SCALE) : 1.0}]

read_db $::env(GS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---- Resistances ----------------------------------------------------------------------
# Ohms a square for the layers and ohms a cut for the vias, the values that
# sign-off's drop analysis uses for this kit
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Layers scaled for a sensitivity run, as LAYER=FACTOR pairs
if {[info exists ::env(GS_LAYER_SCALE)]} {
  foreach pair [split $::env(GS_LAYER_SCALE) ,] {
    lassign [split $pair =] layer factor
    set resistive [$tech findLayer $layer]
    $resistive setResistance [expr {[$resistive getResistance] * $factor}]
  }
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ---- Grid edits ---------------------------------------------------------------------
if {[info exists ::env(GS_EDITS)] && $::env(GS_EDITS) ne ""} {
  foreach edit [split $::env(GS_EDITS) :] {
    source $edit
  }
}
set net_name $::env(GS_NET)

# ---- Cell powers ------------------------------------------------------------------------
set powers [dict create]
set handle [open $::env(GS_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $handle
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$tile_mw * 1e-3}]
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  set watts [expr {$watts * $scale}]
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
  }
}
puts "grid study: [format %.2f [expr {$total * 1e3}]] mW of cell and tile power"

# ---- Feed points --------------------------------------------------------------------------
# Each bump of the net feeds every M9 strap of the net under its pad, at
# points 2 um apart over the pad's height.
set net  [$block findNet $net_name]
set m9   [$tech findLayer M9]
set half [expr {round($pad * $dbu / 2)}]
set step [expr {2 * $dbu}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set pin [odb::dbBPin_create $port]
set points 0
set handle [open $bump_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] bump_net x y
  if {$bump_net ne $net_name} continue
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set fed 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] != $m9} continue
      if {[$shape xMax] < $x - $half || [$shape xMin] > $x + $half} continue
      for {set point [expr {$y - $half + $step / 2}]} {$point < $y + $half} {incr point $step} {
        if {$point >= [$shape yMin] && $point <= [$shape yMax]} {
          odb::dbBox_create $pin $m9 [$shape xMin] [expr {max($point - $step / 2, [$shape yMin])}] \
            [$shape xMax] [expr {min($point + $step / 2, [$shape yMax])}]
          incr points
          set fed 1
        }
      }
    }
  }
  if {!$fed} {
    error "grid study: the $net_name bump at $x $y meets no M9 strap of its net"
  }
}
close $handle
$pin setPlacementStatus FIRM
puts "grid study: $points feed points on $net_name"

analyze_power_grid -net $net_name -voltage_file $::env(GS_OUT).voltage.csv
