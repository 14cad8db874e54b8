# =============================================================================
# slots.tcl   Free row sites for cells placed by the flow
# =============================================================================

namespace eval ::slots {
  variable taken
  variable orient_of
  variable spans
  array set taken {}
  array set orient_of {}
  array set spans {}
}

# Rows, their extents, and the sites that fixed cells already hold
proc ::slots::init {} {
  variable taken
  variable orient_of
  variable spans
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set orient_of([$box yMin]) [$row getOrient]
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$site getWidth]} {
        set taken([$box yMin],$x) 1
      }
    }
  }
}

# The free place for a cell of this width near (x, y) inside the box and on a
# row. Rows are tried outward from y within a window of sites around x, and
# the window is widened until a place is found.
proc ::slots::inside_row {ry x0 x1} {
  variable spans
  foreach span $spans($ry) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc ::slots::take {width x y box} {
  variable taken
  variable orient_of
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  lassign $box x0 y0 x1 y1
  set sites [expr {($width + $site_width - 1) / $site_width}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set home  [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set rows {}
  for {set step 0} {$step <= ($y1 - $y0) / $row_height} {incr step} {
    foreach ry [lsort -unique [list [expr {$row_y + $step * $row_height}] [expr {$row_y - $step * $row_height}]]] {
      if {$ry >= $y0 && $ry + $row_height <= $y1 && [info exists orient_of($ry)]} {
        lappend rows $ry
      }
    }
  }
  set widest [expr {($x1 - $x0) / $site_width}]
  for {set window 4} {$window < 2 * $widest} {set window [expr {2 * $window}]} {
    foreach ry $rows {
      for {set dx 0} {$dx <= $window} {incr dx} {
        foreach sx [list [expr {$home + $dx * $site_width}] [expr {$home - $dx * $site_width}]] {
          if {$sx < $x0 || $sx + $sites * $site_width > $x1 \
                || ![inside_row $ry $sx [expr {$sx + $sites * $site_width}]]} {
            continue
          }
          set free 1
          for {set s 0} {$s < $sites} {incr s} {
            if {[info exists taken($ry,[expr {$sx + $s * $site_width}])]} {
              set free 0
              break
            }
          }
          if {$free} {
            for {set s 0} {$s < $sites} {incr s} {
              set taken($ry,[expr {$sx + $s * $site_width}]) 1
            }
            return [list $sx $ry $orient_of($ry)]
          }
        }
      }
    }
  }
  error "slots: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] in $box"
}
