# ============================================================================
# place_repair.tcl : setup repair of the top before legalization
# ============================================================================

# The crossings into and out of the tiles run up to 350 um through the
# channels, and repair_design buffers them for slew alone. A setup pass sizes
# and places those repeaters before detailed placement legalizes them.
estimate_parasitics -placement
repair_timing_helper -setup

# ============================================================================
# Port buffers
# ============================================================================

# Global placement buffers no port, and sign-off wants a buffer at every port
# that switches. Each gets one at its pin, dont_touch from here on. Clock
# ports get theirs with the tree and scan_en with its own tree in the scan
# stage, and tied outputs don't switch.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set added  0

proc is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk reg_clk scan_en}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength [lsearch -all -inline -glob [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }] TIE*]]} continue

  if {[$port getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
      [[lindex $iterms 0] getInst] setDoNotTouch 1
      continue
    }
  } else {
    set drivers [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $iterms] == 1 && [is_buffer [lindex $drivers 0]]} {
      [[lindex $drivers 0] getInst] setDoNotTouch 1
      continue
    }
  }

  # The port keeps its own net, and the logic moves to the new one, so that
  # no net that has lost its port still carries the port's name
  set name [string map {[ _ ] {}} [$port getName]]_port_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
utl::info FLW 934 "$added port buffers put back"
