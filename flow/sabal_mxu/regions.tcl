# ============================================================================
# regions.tcl : logic held to the strips, channel mouths kept clear
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set array_x0 [lindex [plan::tile_origin 0 0] 0]
set array_y0 [lindex [plan::tile_origin 0 0] 1]

# ============================================================================
# Strips
# ============================================================================

# Each readout lane and each column of the broadcast is drawn toward its
# tiles. Left free, global placement spread lane 3 of the Barrett logic over
# the array (600 ps over) and slid the P1 registers of b[j] down the vertical
# channels into the south strip. Every cell of the netlist is therefore held
# to the strips during global placement. The placer puts its own buffers in
# their driver's group, so place_release.tcl removes the region afterwards
# and the repeaters of repair may stand in the channels.
set region [odb::dbRegion_create $plan::block strips]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $plan::core_x0 $plan::core_y0 $array_x0 $plan::core_y1
odb::dbBox_create $region $array_x0 $plan::core_y0 $plan::core_x1 $array_y0

set group [odb::dbGroup_create $region strips]
foreach inst [$plan::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}
utl::info FLW 933 "Strips region holds [llength [$group getInsts]] cells"

# ============================================================================
# Channel mouths
# ============================================================================

# The broadcast and the read data of two tile rows turn into each horizontal
# channel at its mouth, where the first placement filled 98% of the routing
# tracks. Soft blockages as deep as a channel is high keep logic back from
# the mouths and leave them to repeaters.
set depth [plan::snap $plan::channel_y $plan::site_width]
set x1 [expr {$array_x0 - $plan::halo_x}]
for {set row 0} {$row < $plan::rows - 1} {incr row} {
  set y0 [expr {[lindex [plan::tile_origin $row 0] 1] + $plan::tile_height - $plan::halo_y}]
  set y1 [expr {$y0 + $plan::channel_y + 2 * $plan::halo_y}]
  create_blockage -soft -region [list [plan::microns [expr {$x1 - $depth}]] [plan::microns $y0] \
    [plan::microns $x1] [plan::microns $y1]]
}

# Release 2.1 placed Barrett lane 3's quotient estimate across the middle
# mouth, between the R0 registers in the channel and the modulus copy in the
# strip, and its wires alone took 118 of the 410 tracks through the mouth
# (run r31). The channel side of each mouth, half a channel deep, is
# therefore closed to global placement. place_release.tcl opens it again,
# so that repair may still put repeaters there.
set x2 [expr {$array_x0 + [plan::snap [expr {$depth / 2}] $plan::site_width]}]
for {set row 0} {$row < $plan::rows - 1} {incr row} {
  set y0 [expr {[lindex [plan::tile_origin $row 0] 1] + $plan::tile_height}]
  set y1 [expr {$y0 + $plan::channel_y}]
  create_blockage -region [list [plan::microns $x1] [plan::microns $y0] [plan::microns $x2] [plan::microns $y1]]
}
