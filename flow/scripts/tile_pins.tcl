# ============================================================================
# tile_pins.tcl : tile pins placed from the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pins stay this far from the corners
set corner_gap 2.0

# Horizontal pins on M4, vertical ones on M5, below the M6 straps
set side_layer M4
set edge_layer M5

# Bits of a bus, highest first
proc bus_bits {bus} {
  set bits [lsearch -all -inline -regexp [lmap port [get_ports *] { get_name $port }] "^$bus\\\[\\d+\\\]\$"]
  lsort -dictionary -decreasing $bits
}

# Spreads the ports evenly from one point to another along an edge
proc place_along {ports edge layer from to} {
  set block [ord::get_db_block]
  set die_width  [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set position $from
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0.0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ============================================================================
# West edge: row operand, control and read data
# ============================================================================

# The clock enters at the middle of the edge, between the inputs above it
# and the read data below it
set middle [expr {$die_height / 2.0}]
place_pin -pin_name clk -layer $side_layer -location [list 0.0 $middle] -force_to_die_boundary

set west_inputs [concat \
  [bus_bits in_a] \
  [list in_acc in_read in_zero in_load] \
  [bus_bits in_entry] \
  [list rst_n]]
set pitch [expr {($middle - $corner_gap) / [llength $west_inputs]}]
place_along $west_inputs west $side_layer [expr {$die_height - $corner_gap}] [expr {$middle + $pitch}]

set read_data [bus_bits out_data]
set pitch [expr {($middle - $corner_gap) / [llength $read_data]}]
place_along $read_data west $side_layer [expr {$middle - $pitch}] $corner_gap

# ============================================================================
# East edge: column operand
# ============================================================================

# The column operand runs north and south in the vertical channel east of
# the tile column, so its pins face that channel
place_along [bus_bits in_b] east $side_layer [expr {$die_height - $corner_gap}] $corner_gap

# ============================================================================
# South edge: scan
# ============================================================================

set scan_ports [concat [list scan_en] [bus_bits scan_in] [bus_bits scan_out]]
place_along $scan_ports south $edge_layer [expr {$die_width / 4.0}] [expr {3.0 * $die_width / 4.0}]
