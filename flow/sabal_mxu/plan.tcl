# ============================================================================
# plan.tcl : floorplan sizes of the top, derived from the tile
# ============================================================================

# Every hook of the top sources this file, so that die, tiles, pins, regions
# and grid follow from one set of numbers. Sizes are in database units, on
# the placement grid (site width in x, row height in y).

namespace eval plan {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  proc dbu {microns} {
    variable dbu
    expr {round($microns * $dbu)}
  }

  proc microns {value} {
    variable dbu
    expr {double($value) / $dbu}
  }

  proc snap_down {value step} {
    expr {($value / $step) * $step}
  }

  proc snap {value step} {
    expr {round(double($value) / $step) * $step}
  }

  proc snap_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
  }

  proc common_step {first second} {
    set a $first
    set b $second
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    expr {$first / $a * $second}
  }
}

# ============================================================================
# Placement grid
# ============================================================================

foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set plan::site $found
  }
}
set plan::site_width [$plan::site getWidth]
set plan::row_height [$plan::site getHeight]

# ============================================================================
# Tile
# ============================================================================

set plan::tile_master [[$plan::block findInst u_tile_0_0] getMaster]
set plan::tile_width  [$plan::tile_master getWidth]
set plan::tile_height [$plan::tile_master getHeight]
set plan::rows        4
set plan::columns     4

# ============================================================================
# Tile grid
# ============================================================================

# Pins on the die edge, 1.08 um from the first row
set plan::core_margin_x [expr {20 * $plan::site_width}]
set plan::core_margin_y [expr {4 * $plan::row_height}]

# Tile origins stand on sites and rows and also on the tracks of the tile's
# pin layers, M5 along the south edge and M4 along the west and east edges,
# or the router finds no access to the pins. That grid is 0.432 um in x and
# 2.16 um in y.
set plan::tech [[ord::get_db] getTech]
set plan::grid_x [plan::common_step $plan::site_width [[$plan::tech findLayer M5] getPitch]]
set plan::grid_y [plan::common_step $plan::row_height [[$plan::tech findLayer M4] getPitch]]

# ============================================================================
# Channels, strips and margins
# ============================================================================

# Channels are 12 um at most, so that a tile and its channel make a whole
# number of grid steps: 11.934 um across and 11.07 um high
set plan::channel_x [expr {[plan::snap_down [expr {$plan::tile_width + [plan::dbu 12.0]}] $plan::grid_x] \
  - $plan::tile_width}]
set plan::channel_y [expr {[plan::snap_down [expr {$plan::tile_height + [plan::dbu 12.0]}] $plan::grid_y] \
  - $plan::tile_height}]

# West strip: P0, P1, depth guard, readout and R4. At 30 um the P0 and R4
# registers stay within 20 um of their pins, and the strip's logic fills
# about a third of its rows.
set plan::west_strip [expr {[plan::snap_up [expr {$plan::core_margin_x + [plan::dbu 30.0]}] $plan::grid_x] \
  - $plan::core_margin_x}]

# South strip: register port, crossings and scan ports, 15 um
set plan::south_strip [expr {[plan::snap_up [expr {$plan::core_margin_y + [plan::dbu 15.0]}] $plan::grid_y] \
  - $plan::core_margin_y}]

# b[3] runs north and south east of column 3, in a margin as wide as a channel
set plan::east_margin $plan::channel_x

# Nothing leaves the tiles northward, so row 3 is flush with the core
set plan::north_margin 0

# Rows stop 1.08 um from every tile, which leaves about 9 um of rows in each
# channel for repeaters
set plan::halo_x [expr {20 * $plan::site_width}]
set plan::halo_y [expr {4 * $plan::row_height}]

# ============================================================================
# Die and core
# ============================================================================

set plan::pitch_x [expr {$plan::tile_width + $plan::channel_x}]
set plan::pitch_y [expr {$plan::tile_height + $plan::channel_y}]

# Width: west strip, four columns, three channels and the east margin.
# Height: south strip, four rows and three channels.
set plan::core_width [expr {$plan::west_strip + $plan::columns * $plan::tile_width \
  + ($plan::columns - 1) * $plan::channel_x + $plan::east_margin}]
set plan::core_height [expr {$plan::south_strip + $plan::rows * $plan::tile_height \
  + ($plan::rows - 1) * $plan::channel_y + $plan::north_margin}]

set plan::core_x0 $plan::core_margin_x
set plan::core_y0 $plan::core_margin_y
set plan::core_x1 [expr {$plan::core_x0 + $plan::core_width}]
set plan::core_y1 [expr {$plan::core_y0 + $plan::core_height}]
set plan::die_x1  [expr {$plan::core_x1 + $plan::core_margin_x}]
set plan::die_y1  [expr {$plan::core_y1 + $plan::core_margin_y}]

# Row 0 of the array is the south row, column 0 the west column
proc plan::tile_origin {row column} {
  variable core_x0
  variable core_y0
  variable west_strip
  variable south_strip
  variable pitch_x
  variable pitch_y
  list [expr {$core_x0 + $west_strip + $column * $pitch_x}] \
       [expr {$core_y0 + $south_strip + $row * $pitch_y}]
}
