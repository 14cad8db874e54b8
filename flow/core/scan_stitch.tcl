# =============================================================================
# scan_stitch.tcl   Top scan chains by clock domain and location
# =============================================================================

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set first_chain $::env(FC_SCAN_FIRST_CHAIN)
set clk_chains  $::env(FC_SCAN_CLK_CHAINS)
set ring_chain  [expr {$first_chain + $clk_chains}]

# ---- Clock domain of a register ---------------------------------------------------
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---- Scan flops ---------------------------------------------------------------------
set domains [dict create clk {} ring_clk {}]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $domain_of_net $key]} {
    dict set domain_of_net $key [clock_port $clock_net]
  }
  set domain [dict get $domain_of_net $key]
  if {![dict exists $domains $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', not clk or ring_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- Chain order ---------------------------------------------------------------------
# A chain runs east through the northern half of its flops and back west through
# the southern half, in columns two microns wide that turn at each end, so
# that it starts and ends at the west of its area, nearest the scan ports.
set column_width [expr {2 * [$block getDbUnitsPerMicron]}]

proc serpentine {flops column_width} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set homeward {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    if {$y >= $middle} {
      lappend outward [list $inst $column [expr {$column % 2 ? $y : -$y}]]
    } else {
      lappend homeward [list $inst [expr {-$column}] [expr {$column % 2 ? -$y : $y}]]
    }
  }
  set order {}
  foreach half [list $outward $homeward] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A synchronizer's first stage must not drive the scan output, so one that
# falls last trades places with the nearest flop before it that is not one.
proc end_off_synchronizer {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $members $index] getName]
    set first_stage 0
    foreach pattern $::env(FC_SYNC_FIRST_STAGES) {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
}

set chains [dict create]
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $clk_flops]
if {$total < $clk_chains} {
  error "scan: $total clk scan flops for $clk_chains chains"
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set slice [lrange $clk_flops [expr {$chain * $total / $clk_chains}] \
    [expr {($chain + 1) * $total / $clk_chains - 1}]]
  dict set chains [expr {$first_chain + $chain}] \
    [end_off_synchronizer [serpentine $slice $column_width]]
}
if {[llength [dict get $domains ring_clk]] == 0} {
  error "scan: no ring_clk scan flops"
}
dict set chains $ring_chain \
  [end_off_synchronizer [serpentine [dict get $domains ring_clk] $column_width]]

# ---- Stitch -------------------------------------------------------------------------
# Each scan output port leaves its tie for the last flop's output. Ties that
# then drive nothing are removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] == "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

dict for {chain members} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_en
    set net [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old != "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# ---- Clock gate test enables -----------------------------------------------------------
# Gates whose SE was tied off in the RTL take scan_en, so that every register
# shifts in scan mode.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(FC_CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  if {[$se getNet] != $scan_en} {
    $se connect $scan_en
    incr moved
  }
}

set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}

# ---- Report --------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-48s %s" chain domain length first last]
dict for {chain members} $chains {
  set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set line [format "%-6d %-9s %7d  %-48s %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report $line
  puts "scan: $line"
}
close $report
puts "scan: [expr {$total + [llength [dict get $domains ring_clk]]}] flops in [dict size $chains] chains,\
  $gates clock gates with SE on scan_en ($moved reconnected), $ties unused ties removed"
