# ============================================================================
# spare_cells.tcl : spare cell groups for later metal-only changes
# ============================================================================

namespace eval spares {
  # Gates of every group, in the order they are placed
  variable gate_masters {
    INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AOI21x1 OAI21x1 AO22x1
  }
  variable flavour L
}

proc spares::master {name} {
  variable flavour
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 950 "Spare master $name not found"
  }
  return $master
}

# Creates one group at a point, its cells packed into a block of rows around
# it. Every input is tied low by the group's own tie cell, and every output
# is left open. Gates, the tie cell and its net are dont_touch. Flops stay
# free, because the tree builder stops on a dont_touch sink. Core flops are
# scan flops (SE on scan_en, SI on their own QN until the chains are
# stitched); synchronizer spares are plain flops.
# flops: list of {NAME MASTER CLOCK_NET}
proc spares::make_group {group x y gate_count flops} {
  variable gate_masters
  set block [ord::get_db_block]

  set tie [odb::dbInst_create $block [master TIELOx1] ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_net]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1

  set cells [list $tie]
  for {set index 0} {$index < $gate_count} {incr index} {
    set type [lindex $gate_masters [expr {$index % [llength $gate_masters]}]]
    set gate [odb::dbInst_create $block [master $type] ${group}_gate$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach flop $flops {
    lassign $flop name type clock
    set inst [odb::dbInst_create $block [master $type] $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $tie_net
    if {[$inst findITerm SE] ne "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      [$inst findITerm SE] connect $scan_enable
    }
    lappend cells $inst
  }
  $tie_net setDoNotTouch 1

  place_block $cells $x $y
  return [llength $cells]
}

# Packs cells into rows of about 4 um, centred on a point and snapped to the
# placement grid. Legalization moves them and their neighbours apart.
proc spares::place_block {cells x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set row_width [expr {[$block getDbUnitsPerMicron] * 4}]

  set rows [list {}]
  set width 0
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $row_width} {
      lappend rows {}
      set width 0
    }
    lset rows end [concat [lindex $rows end] [list $cell]]
    incr width $cell_width
  }

  set y0 [expr {$y - [llength $rows] * $row_height / 2}]
  set y0 [expr {$origin_y + round(double($y0 - $origin_y) / $row_height) * $row_height}]
  set x0 [expr {$x - $row_width / 2}]
  set x0 [expr {$origin_x + round(double($x0 - $origin_x) / $site_width) * $site_width}]
  foreach cells_in_row $rows {
    set left $x0
    foreach cell $cells_in_row {
      $cell setLocation $left $y0
      $cell setPlacementStatus PLACED
      incr left [[$cell getMaster] getWidth]
    }
    incr y0 $row_height
  }
}
