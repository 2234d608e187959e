# ============================================================================
# pins.tcl : top pins on the west and south edges
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# West pins on M4 and south pins on M5, 8 tracks apart within a group
set pitch      [plan::dbu 0.384]
set edge_clear [plan::dbu 2.0]

proc bus_bits {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc place_west {pin y} {
  place_pin -pin_name $pin -layer M4 -location [list 0 [plan::microns $y]] -force_to_die_boundary
}

proc place_south {pin x} {
  place_pin -pin_name $pin -layer M5 -location [list [plan::microns $x] 0] -force_to_die_boundary
}

# Pins {pin target}, sorted by target, are set at least pitch apart between
# lower and upper, each moved as little as the order allows.
proc pack {pins pitch lower upper} {
  set places {}
  set last [expr {$lower - $pitch}]
  foreach item $pins {
    lassign $item pin target
    set last [expr {max($target, $last + $pitch)}]
    lappend places [list $pin $last]
  }
  set packed {}
  set next [expr {$upper + $pitch}]
  foreach item [lreverse $places] {
    lassign $item pin y
    set next [expr {min($y, $next - $pitch)}]
    if {$next < $lower} {
      utl::error FLW 901 "No room on the west edge for $pin"
    }
    set packed [linsert $packed 0 [list $pin $next]]
  }
  return $packed
}

# ============================================================================
# Middle of the west edge: clock, command and column operands
# ============================================================================

# b[j] runs east in the middle channel and then north and south beside its
# column, so the column operands and the command decode that steers all
# tiles sit at the middle, with clk exactly halfway up the edge.
set middle [expr {$plan::die_y1 / 2}]
place_west clk $middle

set below [concat \
  [bus_bits cmd_tag 5 0] [bus_bits cmd_row 1 0] [bus_bits cmd_tile 3 0] [bus_bits cmd_op 1 0] \
  cmd_valid cmd_ready cmd_err \
  [bus_bits opb_data 63 0]]
set above [concat rst_n [bus_bits opb_data 64 127]]

set y $middle
foreach pin $below {
  set y [expr {$y - $pitch}]
  place_west $pin $y
}
set middle_lower [expr {$y - $pitch}]

set y $middle
foreach pin $above {
  set y [expr {$y + $pitch}]
  place_west $pin $y
}
set middle_upper [expr {$y + $pitch}]

# ============================================================================
# Row operands and results
# ============================================================================

# a[i] enters beside its own tile row: each bit of opa lane i is aimed at the
# in_a pin of tile (i, 0) that it reaches through P0 and P1.
set targets {}
for {set row 0} {$row < $plan::rows} {incr row} {
  set tile_y [lindex [plan::tile_origin $row 0] 1]
  for {set bit 0} {$bit < 32} {incr bit} {
    set box [[$plan::tile_master findMTerm "in_a\[$bit\]"] getBBox]
    set pin_y [expr {$tile_y + ([$box yMin] + [$box yMax]) / 2}]
    lappend targets [list "opa_data\[[expr {32 * $row + $bit}]\]" $pin_y]
  }
}

# A result lane gathers the four tiles of its column from every row, so the
# lanes take the two outer channels that the row operands leave: lanes 0 and
# 1 with valid and tag at channel 1, lanes 2 and 3 at channel 3.
proc channel_centre {row} {
  expr {[lindex [plan::tile_origin $row 0] 1] - $plan::channel_y / 2}
}

set lower_results [concat [bus_bits res_data 0 63] res_valid [bus_bits res_tag 0 5]]
set upper_results [bus_bits res_data 64 127]
foreach {group row} [list $lower_results 1 $upper_results 3] {
  set start [expr {[channel_centre $row] - ([llength $group] - 1) * $pitch / 2}]
  foreach pin $group {
    lappend targets [list $pin $start]
    set start [expr {$start + $pitch}]
  }
}

set south_targets {}
set north_targets {}
foreach item [lsort -real -index 1 $targets] {
  if {[lindex $item 1] < $middle} {
    lappend south_targets $item
  } else {
    lappend north_targets $item
  }
}

foreach item [pack $south_targets $pitch $edge_clear $middle_lower] {
  place_west {*}$item
}
foreach item [pack $north_targets $pitch $middle_upper [expr {$plan::die_y1 - $edge_clear}]] {
  place_west {*}$item
}

# ============================================================================
# South edge: register port and scan
# ============================================================================

# The register port sits at the west end of the south strip, under column 0,
# next to the core side of its crossing in the west strip; reg_clk is at the
# middle of its group.
set register_pins [concat \
  reg_rst_n reg_req reg_we [bus_bits reg_addr 0 3] [bus_bits reg_wdata 0 31] \
  reg_clk \
  reg_ack [bus_bits reg_rdata 0 31]]
set centre [expr {[lindex [plan::tile_origin 0 0] 0] + $plan::tile_width / 2}]
set x [expr {$centre - [lsearch $register_pins reg_clk] * $pitch}]
foreach pin $register_pins {
  place_south $pin $x
  set x [expr {$x + $pitch}]
}

# Scan chains are stitched by location after placement: their ports follow
# under column 1, each chain's input beside its output.
set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_pitch [expr {4 * $pitch}]
set centre [expr {[lindex [plan::tile_origin 0 1] 0] + $plan::tile_width / 2}]
set x [expr {$centre - ([llength $scan_pins] - 1) * $scan_pitch / 2}]
foreach pin $scan_pins {
  place_south $pin $x
  set x [expr {$x + $scan_pitch}]
}
