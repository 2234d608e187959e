# ============================================================================
# strip_registers.tcl : port registers moved back into the west strip
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The strips region ends at the tile array, but the top's rows run on east
# through the row channels. Legalization can leave a P0 or R4 register one
# site across that edge in a channel's mouth. Such a register is moved back
# and legalized alone, with every other cell held and the rows east of the
# edge blocked for the moment. Fillers must be out of the rows.
set strip_x1 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
}]]
set port_registers {^u_ingress\.(opa|opb|valid|op|tile|row|tag)_p0\y|^u_readout\.res_(valid|data|tag)\y}
set outside {}

foreach inst [$block getInsts] {
  if {![regexp $port_registers [$inst getName]]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 > $strip_x1} {
    lappend outside $inst
  }
}

if {[llength $outside]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $outside} {
      lappend held $inst
      $inst setPlacementStatus FIRM
    }
  }
  set blockage [odb::dbBlockage_create $block $strip_x1 [$core yMin] [$core xMax] [$core yMax]]

  foreach inst $outside {
    set box [$inst getBBox]
    $inst setLocation [expr {$strip_x1 - [$box getDX]}] [$box yMin]
  }
  detailed_placement
  utl::info FLW 947 "[llength $outside] port registers legalized again inside the west strip"

  odb::dbBlockage_destroy $blockage
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
