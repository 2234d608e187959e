# ============================================================================
# top_bumps.tcl : VDD and VSS bump grid of the top
# ============================================================================

# Bumps of each rail stand on a 50 um square grid, the VSS grid 25 um east of
# the VDD grid, and each is a 16 um pad on M9. The grid is centred on the die.
# The list (net, pad centre) is kept in top_bumps and written to bumps.csv,
# the one source for the M9 straps and for sign-off's feed points.

set bump_pitch  50.0
set bump_offset 25.0
set bump_size   16.0

set die         [[ord::get_db_block] getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]

# Columns alternate VDD and VSS every 25 um, starting with VDD in the west
set bump_columns [expr {int(($die_width - $bump_size) / $bump_offset) + 1}]
set bump_rows    [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0      [expr {round(($die_width - ($bump_columns - 1) * $bump_offset) / 2)}]
set bump_y0      [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2)}]

set top_bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    lappend top_bumps [list $net \
      [expr {$bump_x0 + $column * $bump_offset}] \
      [expr {$bump_y0 + $row * $bump_pitch}]]
  }
}

set csv [open [file join $::env(RESULTS_DIR) bumps.csv] w]
puts $csv "net,x_um,y_um,size_um,layer"
foreach bump $top_bumps {
  lassign $bump net x y
  puts $csv [format "%s,%.3f,%.3f,%.1f,M9" $net $x $y $bump_size]
}
close $csv
