# ============================================================================
# revision_keep.tcl : revision tie pairs kept from the floorplan on
# ============================================================================

# Both cells of each pair and their output nets are dont_touch ahead of the
# floorplan's dead-logic removal and tie-fanout repair. The unused cell of a
# pair drives nothing, and the used one would otherwise be replaced by a tie
# cell beside each load, so a later change of the bit would need new cells.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.g_revision\\?\[\d+\\?\]\.u_bit\.u_(high|low)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept != 24} {
  utl::error FLW 940 "Found $kept revision tie cells, expected 24"
}
utl::info FLW 941 "Revision tie cells kept: $kept"
