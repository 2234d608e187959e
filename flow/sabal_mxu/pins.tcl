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

# Groups {pins start}, sorted by start, are moved apart so that each keeps
# its pins in order at the pitch, between lower and upper and as near its
# aimed start as the others allow. Returns {pin y} for every pin.
proc pack {groups pitch lower upper} {
  set starts {}
  set next $lower
  foreach group $groups {
    lassign $group pins start
    set start [expr {max($start, $next)}]
    lappend starts $start
    set next [expr {$start + [llength $pins] * $pitch}]
  }
  set limit [expr {$upper + $pitch}]
  for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
    set pins [lindex $groups $index 0]
    set start [expr {min([lindex $starts $index], $limit - [llength $pins] * $pitch)}]
    if {$start < $lower} {
      utl::error FLW 931 "No room on the west edge for [lindex $pins 0]"
    }
    lset starts $index $start
    set limit $start
  }
  set places {}
  foreach group $groups start $starts {
    foreach pin [lindex $group 0] {
      lappend places [list $pin $start]
      set start [expr {$start + $pitch}]
    }
  }
  return $places
}

# ============================================================================
# Middle of the west edge: clock, column operands, command and results
# ============================================================================

# b[j] runs east in the middle channel and then north and south beside its
# column, so the column operands sit at the middle, with clk exactly halfway
# up the edge. The command decode, which steers every tile and the readout,
# comes next. A result lane gathers the four tiles of its column from every
# row, so the readout also sits at the middle of the west strip, and its R4
# registers need their pins near: lanes 0 and 1 with valid and tag at the
# south end of the group, lanes 2 and 3 at the north end.
set middle [expr {$plan::die_y1 / 2}]
place_west clk $middle

set below [concat \
  [bus_bits opb_data 63 0] \
  cmd_valid cmd_ready cmd_err \
  [bus_bits cmd_op 1 0] [bus_bits cmd_tile 3 0] [bus_bits cmd_row 1 0] [bus_bits cmd_tag 5 0] \
  [bus_bits res_tag 5 0] res_valid [bus_bits res_data 63 0]]
set above [concat rst_n [bus_bits opb_data 64 127] [bus_bits res_data 64 127]]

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
# Row operands
# ============================================================================

# a[i] enters beside its own tile row: opa lane i is aimed at the in_a pins
# of tile (i, 0), which it reaches through P0 and P1, in their order.
set south_lanes {}
set north_lanes {}
for {set row 0} {$row < $plan::rows} {incr row} {
  set tile_y [lindex [plan::tile_origin $row 0] 1]
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set box [[$plan::tile_master findMTerm "in_a\[$bit\]"] getBBox]
    lappend bits [list "opa_data\[[expr {32 * $row + $bit}]\]" [expr {$tile_y + [$box yMin]}]]
  }
  set bits [lsort -integer -index 1 $bits]
  set lane [list [lmap item $bits {lindex $item 0}] [lindex $bits 0 1]]
  if {[lindex $lane 1] < $middle} {
    lappend south_lanes $lane
  } else {
    lappend north_lanes $lane
  }
}

foreach item [pack $south_lanes $pitch $edge_clear $middle_lower] {
  place_west {*}$item
}
foreach item [pack $north_lanes $pitch $middle_upper [expr {$plan::die_y1 - $edge_clear}]] {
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
