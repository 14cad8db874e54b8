# =============================================================================
# scan_restitch.tcl   Scan chains reordered by clock leaf after the tree
# =============================================================================

# The chains were stitched by location before the tree existed, so most hops
# joined flops on different leaf buffers. Such a hop sees the leaves' skew
# and the 5% derate on every buffer below their common point, and needs a
# hold buffer. Each chain keeps its flops and its ends here, and its leaves
# follow each other in the order in which the location stitch met them, so
# that most hops start and end on one leaf net.
#
# The caller sets ::restitch_chains (chain numbers) and ::restitch_sync (name
# patterns of synchronizer first stages, which must not end a chain).
set block [ord::get_db_block]

proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Scan inputs on a net, also behind buffers, with the buffers passed
proc restitch_follow {net depth} {
  set found {}
  set passed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$pin eq "A" && $depth > 0 && [restitch_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [restitch_follow $output [expr {$depth - 1}]] more through
        if {[llength $more]} {
          lappend passed $inst
          lappend found {*}$more
          lappend passed {*}$through
        }
      }
    }
  }
  return [list $found $passed]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---- Present chains -------------------------------------------------------------
set chain_flops [dict create]
set chain_heads [dict create]
set chain_tails [dict create]
set buffers {}
foreach chain $::restitch_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [restitch_follow $net 0] first
  while {[llength $first] == 0} {
    set driven NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [restitch_is_buffer [$iterm getInst]]} {
        set driven [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$driven eq "NULL"} {
      error "scan restitch: scan_in\[$chain\] reaches no scan input"
    }
    set net $driven
    lassign [restitch_follow $net 0] first
  }
  dict set chain_heads $chain $net

  set members {}
  set inst [lindex $first 0]
  while {$inst ne ""} {
    lappend members $inst
    if {[llength $members] > 100000} {
      error "scan restitch: chain $chain does not end"
    }
    set output [[$inst findITerm QN] getNet]
    set inst ""
    if {$output ne "NULL"} {
      lassign [restitch_follow $output 4] next through
      if {[llength $next] > 1} {
        error "scan restitch: [[lindex $next 0] getName] and others share one scan net"
      }
      set inst [lindex $next 0]
      lappend buffers {*}$through
    }
  }
  dict set chain_flops $chain $members

  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [restitch_driver $out]
  if {$driver ne "NULL" && [restitch_is_buffer [$driver getInst]]} {
    dict set chain_tails $chain [[$driver getInst] findITerm A]
  } else {
    dict set chain_tails $chain [$block findBTerm "scan_out\[$chain\]"]
  }
}

# ---- New order ------------------------------------------------------------------
# A leaf's place in the chain is the mean place of its flops in the old order
proc restitch_sync {inst} {
  foreach pattern $::restitch_sync {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set orders [dict create]
dict for {chain members} $chain_flops {
  set leaves [dict create]
  set index 0
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $index]
    incr index
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach entry [lsort -integer -index 1 [lindex $group 1]] {
      lappend order [lindex $entry 0]
    }
  }

  # The last flop stays last, next to the scan output. It is loaded every
  # cycle once reset ends, where a flop that waits for an enable, such as a
  # route vector shadow register, left scan_out unknown after power-up.
  set last [lindex $members end]
  if {[restitch_sync $last]} {
    error "scan restitch: chain $chain ends on a synchronizer first stage"
  }
  set index [lsearch -exact $order $last]
  dict set orders $chain [concat [lreplace $order $index $index] [list $last]]
}

# ---- Stitch ---------------------------------------------------------------------
set same_leaf 0
set hops 0
dict for {chain order} $orders {
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
}
dict for {chain order} $orders {
  set net [dict get $chain_heads $chain]
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      incr hops
      if {$previous eq $leaf} {
        incr same_leaf
      }
    }
    set previous $leaf
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set tail [dict get $chain_tails $chain]
  $tail disconnect
  $tail connect $net
}

# Buffers that fed only scan inputs now drive nothing
set removed 0
foreach inst [lreverse $buffers] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    continue
  }
  # Repeaters that the top placed on a long hop are kept from repair
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
}

# ---- Report ---------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_restitch.rpt w]
puts $report [format "%-6s %7s %7s  %-48s %s" chain length leaves first last]
dict for {chain order} $orders {
  set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  set line [format "%-6d %7d %7d  %-48s %s" $chain [llength $order] $leaves \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report $line
  puts "scan restitch: $line"
}
puts $report "hops on one leaf: $same_leaf of $hops; $removed buffers removed"
puts "scan restitch: hops on one leaf $same_leaf of $hops; $removed buffers removed"
close $report
