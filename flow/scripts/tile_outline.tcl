# ============================================================================
# tile_outline.tcl : square tile outline from the netlist's cell area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

# Placement grid: one row is a whole number of sites
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set sites_per_row [expr {$row_height / $site_width}]
if {abs($sites_per_row - round($sites_per_row)) > 1e-6} {
  utl::error FLW 901 "Row height $row_height is no whole number of sites of $site_width"
}

# Square core of whole rows, nearest the utilization, unless the row count
# is fixed
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
if {[info exists ::env(TILE_CORE_ROWS)] && $::env(TILE_CORE_ROWS) ne ""} {
  set rows $::env(TILE_CORE_ROWS)
} else {
  set rows [expr {int(round(sqrt($cell_area / $utilization) / $row_height))}]
}
set side [expr {$rows * $row_height}]
set margin $::env(TILE_CORE_MARGIN)
set die_side [expr {$side + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_side $die_side]

utl::info FLW 902 [format "Cell area %.1f um2, core %.3f um square (%d rows), die %.3f um, %.1f%% utilization" \
  $cell_area $side $rows $die_side [expr {100.0 * $cell_area / ($side * $side)}]]
