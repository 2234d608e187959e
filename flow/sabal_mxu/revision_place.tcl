# ============================================================================
# revision_place.tcl : revision tie pairs placed beside the read mux
# ============================================================================

# Each pair is placed as two abutting cells in one row, near the gate that
# its strap drives, and fixed, so that legalization can never part them.
# A metal-only change then moves the strap from one cell to the other.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fixed cells that a pair must not overlap: taps and the pairs already placed
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc revision_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Database names may escape the brackets
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.g_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit kind]} {
    dict set pairs $bit $kind $inst
  }
}

for {set bit 0} {$bit < 12} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    utl::error FLW 942 "Revision pair $bit is incomplete"
  }
  set high [dict get $pairs $bit high]
  set low  [dict get $pairs $bit low]

  # Centre of the strap's loads
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach cell [list $high $low] {
    set net [[lindex [$cell getITerms] 0] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    utl::error FLW 943 "Revision bit $bit drives nothing"
  }
  set target_x [expr {$sum_x / $loads}]
  set target_y [expr {$sum_y / $loads}]

  # Nearest free span of both widths, searched outward by rows and sites
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  set best ""
  set best_cost 1e30
  foreach entry $rows {
    lassign $entry row_y row
    if {abs($row_y - $target_y) > 10 * $row_height} continue
    set row_box [$row getBBox]
    set origin_x [lindex [$row getOrigin] 0]
    for {set step -40} {$step <= 40} {incr step} {
      set x [expr {$origin_x + (($target_x - $origin_x) / $site_width + $step) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
      if {$cost >= $best_cost} continue
      if {![revision_free $fixed_boxes $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]]} continue
      set best [list $x $row_y [$row getOrient]]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "No free place for revision pair $bit"
  }
  lassign $best x y orient
  foreach cell [list $low $high] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
  }
  lappend fixed_boxes [list [lindex $best 0] $y $x [expr {$y + $row_height}]]
  utl::info FLW 945 [format "Revision pair %2d at (%.3f, %.3f) um, %d loads" $bit \
    [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}] $loads]
}
