# =============================================================================
# feco_patch.tcl   Changed register cones into the routed top
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FECO_SOURCE)/6_final.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(REPORTS_DIR)/feco_patch.rpt w]
set steps  $::env(RESULTS_DIR)

# Names of new cells and nets start with the stage's own prefix, so that a
# later ECO on this database never meets the names of an earlier one
set ::prefix [expr {[info exists ::env(FECO_PREFIX)] ? $::env(FECO_PREFIX) : "feco"}]

# With FECO_SCAN_MAP set (pairs of master stems, DFFHQNx1:SDFHx1), every
# flop that the stage leaves in the layout is a scan flop on a chain of its
# own clock, apart from those that FECO_SCAN_KEEP names (the reset
# synchronizers, which test_mode bypasses). Without it, as in the stages of
# releases 1.4 and 1.5, new flops stay off the chains.
set ::scan [expr {[info exists ::env(FECO_SCAN_MAP)] && $::env(FECO_SCAN_MAP) ne ""}]
array set ::scan_twin {}
set ::scan_keep {}
set ::scan_flops {}
if {$::scan} {
  foreach pair $::env(FECO_SCAN_MAP) {
    lassign [split $pair :] plain twin
    set ::scan_twin($plain) $twin
  }
  set ::scan_keep $::env(FECO_SCAN_KEEP)
}

# Whether a flop stays off the chains
proc scan_kept {name} {
  foreach pattern $::scan_keep {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan twin of a flop master, or the master itself where it is one
proc scan_master {master} {
  if {!$::scan || [string match {SDF*} $master]} {
    return $master
  }
  if {[regexp {^(.*?)(_ASAP7_\w+)$} $master -> stem flavour] && [info exists ::scan_twin($stem)]} {
    return $::scan_twin($stem)$flavour
  }
  error "feco patch: flop master $master has no scan twin"
}

# The database escapes the brackets of names that synthesis wrote as
# escaped identifiers, and the netlist writer relies on that.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    set ::touched([$net getName]) 1
  }
}

# ---- Registers of the layout by name ---------------------------------------------------
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]] \
        || [string match {ICG*} [[$inst getMaster] getName]]} {
    set base [lindex [split [plain_name $inst] \$] 0]
    dict set registers $base $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    error "feco patch: register $base is not in the layout"
  }
  return [dict get $::registers $base]
}

# ---- Patch ---------------------------------------------------------------------------
set file [open $::env(FECO_PATCH)]
set lines [split [string trim [read $file]] "\n"]
close $file

set boundaries [dict create]
set cells      {}
set pins       {}
set flops      {}
set datas      {}
set removals   {}
foreach line $lines {
  set kind [lindex $line 0]
  switch -- $kind {
    boundary { dict set boundaries [lindex $line 1] [lrange $line 2 end] }
    cell     { lappend cells [lrange $line 1 end] }
    pin      { lappend pins [lrange $line 1 end] }
    flop     { lappend flops [lrange $line 1 end] }
    data     { lappend datas [lrange $line 1 end] }
    remove   { lappend removals [lindex $line 1] }
    ""       { }
    default  { error "feco patch: unknown line $line" }
  }
}
puts $report "patch: [llength $cells] cells, [llength $flops] new flops, [llength $datas] register inputs, [llength $removals] removed flops, [dict size $boundaries] boundary nets"

# Fill goes first, so that the new cells find free sites. Fill that no new
# cell overlaps is put back as it was at the end.
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fills [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                     [$inst getPlacementStatus]]
  }
}
remove_fillers
global_route -start_incremental

# ---- Boundary nets -----------------------------------------------------------------
# A boundary is the net of a register output, a port or a tile pin in the
# layout. The layout's scan flops may hold only QN where synthesis used Q, so
# a register is reached through an inverter of its own where the polarity
# differs.
set new_nets [dict create]
set net_count 0
set added_cells {}
set inverters [dict create]
array set touched {}

proc new_net {} {
  set net [odb::dbNet_create $::block ${::prefix}_net_[incr ::net_count]]
  return $net
}

proc new_cell {master name} {
  set master_db [$::db findMaster $master]
  if {$master_db eq "NULL"} {
    error "feco patch: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_db [db_name $name]]
  if {$inst eq "NULL"} {
    error "feco patch: cannot create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

proc register_net {base pin} {
  set inst [register $base]
  set other [expr {$pin eq "QN" ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net]
      $iterm connect $net
    }
    return $net
  }
  set iterm [$inst findITerm $other]
  if {$iterm eq "NULL"} {
    error "feco patch: $base has neither Q nor QN"
  }
  if {[dict exists $::inverters $base]} {
    return [dict get $::inverters $base]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  set inverter [new_cell INVx1_ASAP7_75t_L ${::prefix}_inverter_[dict size $::inverters]]
  set out [new_net]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $out
  touch $net
  dict set ::inverters $base $out
  return $out
}

# An input port reaches the logic through its port buffer, whose output net
# is taken so that the port keeps a single load.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "feco patch: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# A layout net that carries the value, or its complement behind an inverter
proc layout_net {name polarity} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "feco patch: no net $name in the layout"
  }
  if {!$polarity} {
    return $net
  }
  if {[dict exists $::inverters net:$name]} {
    return [dict get $::inverters net:$name]
  }
  set inverter [new_cell INVx1_ASAP7_75t_L ${::prefix}_inverter_[dict size $::inverters]]
  set out [new_net]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $out
  touch $net
  dict set ::inverters net:$name $out
  return $out
}

proc tie_net {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set cell [new_cell $master ${::prefix}_tie_[llength $::added_cells]]
  set net [new_net]
  [$cell findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

proc net_for {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  if {[dict exists $::boundaries $name]} {
    set leaf [dict get $::boundaries $name]
    switch -- [lindex $leaf 0] {
      net      { set net [layout_net [lindex $leaf 1] [lindex $leaf 2]] }
      register { set net [register_net [lindex $leaf 1] [lindex $leaf 2]] }
      port     { set net [port_net [lindex $leaf 1]] }
      macro    { set net [[[$::block findInst [lindex $leaf 1]] findITerm [lindex $leaf 2]] getNet] }
      const    { set net [tie_net [lindex $leaf 1]] }
      default  { error "feco patch: boundary $name is $leaf" }
    }
    touch $net
  } else {
    set net [new_net]
  }
  dict set ::new_nets $name $net
  return $net
}

# ---- Cone cells ----------------------------------------------------------------------
foreach entry $cells {
  lassign $entry name master
  new_cell $master ${::prefix}_$name
}
set created [dict create]
foreach inst $added_cells {
  dict set created [plain_name $inst] $inst
}

# ---- New flops -------------------------------------------------------------------------
# A new flop takes the clock leaf of a flop on the same clock in its module.
# With scan on it is the scan twin of its master and is stitched once it is
# placed.
set leaves {}
set new_flops {}
foreach entry $flops {
  lassign $entry name master peer
  set scanned [expr {$::scan && ![scan_kept [string map {\\ {}} $name]]}]
  set inst [new_cell [expr {$scanned ? [scan_master $master] : $master}] $name]
  dict set created [plain_name $inst] $inst
  if {$scanned} {
    lappend ::scan_flops $inst
  }
  set clock [[[register $peer] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  lappend new_flops $inst
  touch $clock
}

foreach entry $pins {
  lassign $entry name pin net_name
  set key [expr {[dict exists $created ${::prefix}_$name] ? "${::prefix}_$name" : $name}]
  set inst [dict get $created $key]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "feco patch: $name has no pin $pin"
  }
  $iterm connect [net_for $net_name]
}

# ---- Changed registers -------------------------------------------------------------------
# Each changed register leaves its old data net, whose cone is swept below
set sweep {}
set groups [dict create]
foreach entry $datas {
  lassign $entry base pin net_name
  set inst [register $base]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend sweep [$old getName]
    touch $old
  }
  $iterm connect [net_for $net_name]
  if {[$inst getGroup] ne "NULL"} {
    dict incr groups [[$inst getGroup] getName]
  }
}

# ---- Removed flops ---------------------------------------------------------------------
# A removed flop's scan input is carried on through an inverter, so that the
# chain keeps its polarity. Every load of its output moves to the inverter:
# the chain may pass buffers or an earlier removed flop's inverter before the
# next flop, and functional loads are in the old cones, which are swept.
set removed_names {}
foreach base $removals {
  set inst [register $base]
  set scan_in [$inst findITerm SI]
  set output [$inst findITerm QN]
  if {$scan_in ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set out_net [$output getNet]
    set bypass [new_net]
    set inverter [new_cell INVx1_ASAP7_75t_L ${::prefix}_scan_bypass_[llength $removed_names]]
    [$inverter findITerm A] connect [$scan_in getNet]
    [$inverter findITerm Y] connect $bypass
    touch [$scan_in getNet]
    foreach load [$out_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $bypass
      }
    }
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    lappend leaves [[driver_of $clock] getInst]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend sweep [$net getName]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}

# New cells join the region group of the registers that they feed
set group NULL
if {[dict size $groups] > 0} {
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
  set group [$block findGroup $best]
}
foreach inst $added_cells {
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
global_connect
puts $report "cells added: [llength $added_cells], nets created: $net_count, register inputs moved: [llength $datas]"
write_db $steps/5_1_feco_insert.odb

# ---- Dead gates ------------------------------------------------------------------------
# A gate whose outputs drive nothing goes, and its drivers are judged again.
# Nets are held by name, since a net of the list can be destroyed first.
# Sequential cells, the tiles, port buffers, clock tree cells and cells
# under dont_touch always stay.
proc keeps {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 1
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set swept {}
while {[llength $sweep] > 0} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {[keeps $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      touch $pin_net
      if {![$iterm isOutputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
  }
  lappend swept [$inst getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      unset -nocomplain ::touched([$output getName])
      odb::dbNet_destroy $output
    }
  }
  lappend sweep {*}$inputs
}
puts $report "dead gates removed: [llength $swept]"
write_db $steps/5_2_feco_sweep.odb

# ---- Placement -------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, new cells
# after their placed neighbours, and is then legalized with every other
# cell locked.
set placed [dict create]
proc pin_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $placed [$neighbour getName]] || [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Four passes at least, and more while a cell has no placed neighbour yet,
# as in the scan bypass of a run of removed flops
for {set pass 0} {$pass < 4 || [dict size $placed] < [llength $added_cells]} {incr pass} {
  set before [dict size $placed]
  foreach inst $added_cells {
    set mean [pin_mean $inst $placed]
    if {$mean ne ""} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  if {$pass >= 4 && [dict size $placed] == $before} {
    break
  }
}
foreach inst $added_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "feco patch: [$inst getName] has no placed neighbour"
  }
}

# ---- Scan ------------------------------------------------------------------------------
# With scan on, each flop of the start that is no scan flop and not kept
# becomes its scan twin in place, under its own name, region and
# connections. Every new or swapped flop is then stitched in front of the
# nearest chained scan flop of the same clock domain: it takes that flop's
# scan input and gives it its own output, and shares its leaf of the scan_en
# tree. So it never ends a chain, the chain stays in its clock domain and in
# its place, and the scan_en port keeps its single buffer as its load.
if {$::scan} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {DFF*} $master]} {
      continue
    }
    if {[scan_kept [plain_name $inst]]} {
      continue
    }
    set twin [$db findMaster [scan_master $master]]
    if {$twin eq "NULL"} {
      error "feco patch: no master [scan_master $master]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    lappend added_cells $flop
    lappend ::scan_flops $flop
    incr swapped
  }

  # The clock port that a clock net comes from, through buffers and gates
  proc clock_domain {net} {
    set start [$net getName]
    if {[dict exists $::clock_domains $start]} {
      return [dict get $::clock_domains $start]
    }
    set domain ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set domain [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm CLK]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict set ::clock_domains $start $domain
    return $domain
  }
  set ::clock_domains [dict create]

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Chained scan flops of the start, by clock domain
  set is_scan_new [dict create]
  foreach inst $::scan_flops {
    dict set is_scan_new [$inst getName] 1
  }
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_scan_new [$inst getName]] || ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    dict lappend chained [clock_domain [[$inst findITerm CLK] getNet]] [list $inst {*}[centre $inst]]
  }

  set dbu [$block getDbUnitsPerMicron]
  set stitched 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::scan_flops] {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq "" || ![dict exists $chained $domain]} {
      error "feco patch: [$inst getName] is clocked from '$domain', which has no chained scan flop"
    }
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    foreach entry [dict get $chained $domain] {
      lassign $entry other ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set next_in [$best findITerm SI]
    set net [$next_in getNet]
    $next_in disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net]
    }
    $next_in connect [$output getNet]
    set enable [[$best findITerm SE] getNet]
    if {$enable eq "NULL"} {
      error "feco patch: [$best getName] has no scan enable"
    }
    [$inst findITerm SE] connect $enable
    touch $enable
    touch $net
    touch [$output getNet]
    incr stitched
    puts $report [format "scan: %s (%s) before %s, %.1f um" [plain_name $inst] $domain [plain_name $best] \
      [expr {double($best_distance) / $dbu}]]
  }
  puts $report "scan: $swapped flops swapped for scan flops, [expr {[llength $::scan_flops] - $swapped}] new scan flops, $stitched stitched"
}

set positions [dict create]
set locked {}
set added_names [lmap inst $added_cells {$inst getName}]
set is_added [dict create]
foreach name $added_names {
  dict set is_added $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} {
    continue
  }
  dict set positions [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added_cells] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
dict for {name location} $positions {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts $report "old cells moved by legalization: [llength $moved]"
write_db $steps/5_3_feco_place.odb

# ---- Clock leaves of new flops -----------------------------------------------------------
# With FECO_LEAF_LIMIT set, the new flops get leaf buffers of their own. The
# flops are grouped by place, a new flop and the new flops that it feeds
# straight (a synchronizer) always together, up to the limit a group and
# within FECO_LEAF_REACH of the group's first flop. Each group's buffer copies
# the nearest leaf buffer of the same ungated clock, is driven from that
# buffer's input and stands at the group's centre. On the leaves of old
# registers nearby, new flops far from a leaf's own sinks had up to 76 ps of
# clock slew.
proc clock_source {net} {
  if {[dict exists $::clock_sources [$net getName]]} {
    return [dict get $::clock_sources [$net getName]]
  }
  set source gated
  if {[llength [$net getBTerms]] > 0} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] == 1 && ![string match {ICG*} [[$inst getMaster] getName]]} {
        set source [clock_source [lindex $inputs 0]]
      }
    }
  }
  dict set ::clock_sources [$net getName] $source
  return $source
}

# The new flop that feeds a flop straight, through an inverter or buffer
proc feeding_flop {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[dict exists $::is_new [$inst getName]]} {
      return $inst
    }
    if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc chain_of {inst} {
  set members [list $inst]
  if {[dict exists $::chains [$inst getName]]} {
    foreach follower [dict get $::chains [$inst getName]] {
      lappend members {*}[chain_of $follower]
    }
  }
  return $members
}

if {[info exists ::env(FECO_LEAF_LIMIT)] && [llength $new_flops] > 0} {
  set limit $::env(FECO_LEAF_LIMIT)
  set reach [expr {round($::env(FECO_LEAF_REACH) * [$block getDbUnitsPerMicron])}]
  set clock_sources [dict create]
  set is_new [dict create]
  foreach inst $new_flops {
    dict set is_new [$inst getName] 1
  }

  # Leaf buffers of the old tree: drivers of registers' clock nets
  set leaf_buffers {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend leaf_buffers [list [$driver getInst] [clock_source $net]]
  }

  # Chains: a head and the new flops that it feeds straight
  set chains [dict create]
  set heads {}
  foreach inst $new_flops {
    set driver [feeding_flop [[$inst findITerm D] getNet]]
    if {$driver ne "NULL"} {
      dict lappend chains [$driver getName] $inst
    } else {
      lappend heads $inst
    }
  }

  # Groups by place, heads taken from left to right
  set heads [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $heads]
  set grouped [dict create]
  set groups {}
  foreach head $heads {
    if {[dict exists $grouped [$head getName]]} {
      continue
    }
    set source [clock_source [[$head findITerm CLK] getNet]]
    lassign [$head getLocation] hx hy
    set members [chain_of $head]
    dict set grouped [$head getName] 1
    set others {}
    foreach other $heads {
      if {[dict exists $grouped [$other getName]]
          || [clock_source [[$other findITerm CLK] getNet]] ne $source} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $hx) + abs($oy - $hy)}]
      if {$distance <= $reach} {
        lappend others [list $distance $other]
      }
    }
    foreach entry [lsort -integer -index 0 $others] {
      set other [lindex $entry 1]
      set chain [chain_of $other]
      if {[llength $members] + [llength $chain] > $limit} {
        continue
      }
      lappend members {*}$chain
      dict set grouped [$other getName] 1
    }
    lappend groups [list $source $members]
  }

  # A leaf buffer for each group
  set leaf_count 0
  foreach group $groups {
    lassign $group source members
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    set model {}
    set best_distance {}
    foreach entry $leaf_buffers {
      lassign $entry buffer buffer_source
      if {$buffer_source ne $source || $source eq "gated"} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set model $buffer
        set best_distance $distance
      }
    }
    if {$model eq ""} {
      continue
    }
    set input_net {}
    foreach iterm [$model getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      }
      if {[$iterm isOutputSignal]} {
        set output_pin [[$iterm getMTerm] getName]
      }
    }
    set buffer [new_cell [[$model getMaster] getName] ${::prefix}_clock_leaf_[incr leaf_count]]
    set leaf [odb::dbNet_create $block ${::prefix}_clock_leaf_net_$leaf_count]
    $leaf setSigType CLOCK
    [$buffer findITerm $input_pin] connect $input_net
    [$buffer findITerm $output_pin] connect $leaf
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    # The buffer joins its flops' region, or legalization puts it outside
    set group [[lindex $members 0] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf
    }
    touch $leaf
    touch $input_net
  }
  puts $report "new flops on $leaf_count new clock leaves, at most $limit each"
  set new_leaves $leaf_count
}
foreach inst $new_flops {
  lappend leaves [[driver_of [[$inst findITerm CLK] getNet]] getInst]
}

# ---- Repair of the new cones ---------------------------------------------------------
# The cones come from a netlist synthesized without wires, with nets of up to
# 32 loads, and the routed repair alone could not close them. They are
# repaired here on placement estimates, with every cell and net of release
# 1.3 that no new cell touches held, and what the repair adds is legalized
# with the old cells locked.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]

set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]]} {
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_added [[$iterm getInst] getName]]} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    lappend held_nets $net
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts $report "held for the cone repair: [llength $held_insts] cells, [llength $held_nets] nets"

estimate_parasitics -placement
puts $report "cone repair, placed setup slack before: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
repair_design
repair_timing -setup -setup_margin $::env(FECO_CONE_SETUP_MARGIN)
puts $report "cone repair, placed setup slack after: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $positions [$inst getName]] && ![dict exists $is_added [$inst getName]]} {
    lappend repair_cells $inst
    dict set is_added [$inst getName] 1
  }
}
puts $report "cells added by the cone repair: [llength $repair_cells]"
set added_cells {}
foreach name [dict keys $is_added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added_cells $inst
  }
}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $steps/5_3_feco_repair.odb

# ---- Routing -------------------------------------------------------------------------
set rerouted 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_feco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ---- Fill ------------------------------------------------------------------------------
# The old fill goes back wherever no new cell stands, and the gaps around the
# new cells are filled anew.
set core_rows {}
set restored 0
set kept [dict create]
foreach inst $added_cells {
  set box [$inst getBBox]
  lappend core_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fill $fills {
  lassign $fill name master x y orient status
  set master_db [$db findMaster $master]
  set x1 [expr {$x + [$master_db getWidth]}]
  set y1 [expr {$y + [$master_db getHeight]}]
  set clash 0
  foreach box $core_rows {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set clash 1
      break
    }
  }
  if {$clash} {
    continue
  }
  set inst [odb::dbInst_create $block $master_db $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts $report "fill cells put back: $restored of [llength $fills]"
filler_placement $::env(FILL_CELLS)
global_connect

puts $report "removed flops: [llength $removed_names]"
puts $report "clock leaves changed: [lsort -unique [lmap leaf $leaves {$leaf getName}]]"
close $report

write_db $steps/5_route.odb
