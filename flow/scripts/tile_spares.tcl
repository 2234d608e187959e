# ============================================================================
# tile_spares.tcl : spare cell groups of the tile
# ============================================================================

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# One group in the middle of each quarter of the core, and one at the centre
# of the accumulate loop's entry registers, where a fix of the loop would
# need its cells. Each holds a tie cell, two scan flops on the ungated clock
# and nine gates: 60 cells and 10 flops in all.
set half_x [expr {([$core xMax] - [$core xMin]) / 2}]
set half_y [expr {([$core yMax] - [$core yMin]) / 2}]
set places {}
foreach quarter {0 1 2 3} {
  set x [expr {[$core xMin] + ($quarter % 2) * $half_x + $half_x / 2}]
  set y [expr {[$core yMin] + ($quarter / 2) * $half_y + $half_y / 2}]
  lappend places [list spare_quarter$quarter $x $y]
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_accum.g_entry*} [$inst getName]]} continue
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}
if {$count == 0} {
  utl::error FLW 954 "No accumulate entry registers found for the loop's spare group"
}
lappend places [list spare_loop [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set cells 0
foreach place $places {
  lassign $place name x y
  set flops [list [list ${name}_flop0 SDFHx1 $clock_net] [list ${name}_flop1 SDFHx1 $clock_net]]
  incr cells [spares::make_group $name $x $y 9 $flops]
}
utl::info FLW 955 "[llength $places] spare groups, $cells cells, [expr {2 * [llength $places]}] scan flops"
