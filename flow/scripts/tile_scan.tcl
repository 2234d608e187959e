# ============================================================================
# tile_scan.tcl : scan flops and clock gate test enables
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Scan flops
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name. Synchronizer flops (u_sync*) stay plain, to keep them out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[regexp {(^|[./])u_sync} [$inst getName]]} continue
  lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
}

# Until the chains are stitched by location after global placement, SE is
# on scan_en and SI reads the flop's own QN, a chain of one. Tie cells would
# cost a buffer for nearly every pin once repair spreads their loads.
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 910 "Swapped $swapped flops for scan flops, [llength [$block getInsts]] instances in all"

# ============================================================================
# Clock gates
# ============================================================================

# Every gate opens in shift, and stays as the RTL placed it: the repair
# steps would otherwise size or rebuild the hand-placed cells
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable connect $scan_enable
  }
  $inst setDoNotTouch 1
  incr gates
}
utl::info FLW 911 "$gates clock gates with SE on [$scan_enable getName]"
