# =============================================================================
# handoff_layout.tcl   Physical netlist, abstract and pins of a level
# =============================================================================

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# ---- Netlist with physical cells ---------------------------------------------------
# Fill, decap and tap cells have supply pins only, so this netlist also carries
# every supply connection, which tells the switched tiles from the others.
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)

set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr physical
  }
}
puts "handoff: [llength [$block getInsts]] instances, $physical fill, decap and tap cells"

# ---- Abstract ----------------------------------------------------------------------
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# ---- Pins --------------------------------------------------------------------------
# One row for each pin shape, at its centre, with the die edge that it touches.
# Supply shapes lie inside the die and are listed as area pins.
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set file [open $::env(HANDOFF_PINS) w]
puts $file "port,direction,use,layer,x_um,y_um,edge"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } else {
        set edge area
      }
      puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $edge]
    }
  }
}
close $file
