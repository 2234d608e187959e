# ============================================================================
# top_tile_chains.tcl : length of each scan chain of the routed tile
# ============================================================================

source [file join [file dirname [info script]] top_scan_trace.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# One line a chain: index, flops and inverting stages (every SDFH inverts)
set report [open $::env(CHAINS_FILE) w]
puts $report [format "%-6s %6s %11s" chain flops inversions]
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] { $port getName }]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set flops 0
  set inversions 0
  set net [[$block findBTerm $bterm] getNet]
  while 1 {
    lassign [scan_next $net] kind object inverters
    incr inversions $inverters
    if {$kind eq "port"} break
    incr flops
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {[$object getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 941 "Tile chain $chain ends at [$object getName]"
  }
  puts $report [format "%-6d %6d %11d" $chain $flops $inversions]
}
close $report
