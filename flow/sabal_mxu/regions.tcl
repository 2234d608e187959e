# ============================================================================
# regions.tcl : channels kept for repeaters, readout held west
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set array_x0 [lindex [plan::tile_origin 0 0] 0]
set array_y0 [lindex [plan::tile_origin 0 0] 1]

# ============================================================================
# Channels
# ============================================================================

# Soft blockages keep the top's logic out of the channels, which the
# broadcast and the read data must cross. Buffers from repair may still be
# legalized into them.
proc block_channel {x0 y0 x1 y1} {
  create_blockage -soft -region [list [plan::microns $x0] [plan::microns $y0] \
    [plan::microns $x1] [plan::microns $y1]]
}

# Vertical channels east of columns 0 to 2, and the east margin
for {set column 0} {$column < $plan::columns} {incr column} {
  set x0 [expr {[lindex [plan::tile_origin 0 $column] 0] + $plan::tile_width}]
  block_channel $x0 $array_y0 $plan::core_x1 $plan::core_y1
  block_channel $x0 $array_y0 [expr {min($x0 + $plan::channel_x, $plan::core_x1)}] $plan::core_y1
}
