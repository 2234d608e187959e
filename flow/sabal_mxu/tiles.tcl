# ============================================================================
# tiles.tcl : the 4 x 4 tile array, fixed on the placement grid
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

foreach inst [$plan::block getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {^u_tile_[0-3]_[0-3]$} [$inst getName]]} {
    utl::error FLW 932 "Macro [$inst getName] has no place in the tile array"
  }
}

# Every tile is unmirrored, so that its west pins face the west strip and
# its in_b pins the channel that brings b[j]. FIRM is written as FIXED.
for {set row 0} {$row < $plan::rows} {incr row} {
  for {set column 0} {$column < $plan::columns} {incr column} {
    set name u_tile_${row}_${column}
    lassign [plan::tile_origin $row $column] x y
    place_macro -macro_name $name -location [list [plan::microns $x] [plan::microns $y]] \
      -orientation R0 -exact
    [$plan::block findInst $name] setPlacementStatus FIRM
  }
}
