# ============================================================================
# top_scan.tcl : top scan chains through the tiles, scan enable tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_scan_trace.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Clock gates are dont_touch, which also locks their pins
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $locked
}

# New buffer between a driving net and some of its loads
proc add_buffer {master name location driver loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    move_pin $load $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A tie cell's net is taken away with the cell once its last load has gone
proc remove_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Splits {x y item} triples into groups of at most size, halving each group
# across its longer side
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

proc group_center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Columns for the rows of a square cost matrix, with the least total cost;
# returns the total and the columns
proc best_assignment {costs {row 0} {used {}} {sum 0.0} {bound 1e30}} {
  if {$row == [llength $costs]} {
    return [list $sum {}]
  }
  set best [list $bound {}]
  for {set column 0} {$column < [llength $costs]} {incr column} {
    if {$column in $used} continue
    set total [expr {$sum + [lindex $costs $row $column]}]
    if {$total >= [lindex $best 0]} continue
    lassign [best_assignment $costs [expr {$row + 1}] [concat $used $column] $total [lindex $best 0]] \
      found rest
    if {$found < [lindex $best 0]} {
      set best [list $found [concat $column $rest]]
    }
  }
  return $best
}

# ============================================================================
# Scan flops along the strips
# ============================================================================

set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set core_y1  [$core yMax]
set array_x0 [[[$block findInst u_tile_0_0] getBBox] xMin]

# Nearly every scan flop lies in the west strip or the south strip, which
# meet in an L. Each flop gets a place along the L (north to south down the
# west strip, then west to east along the south strip) and a place across it.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  if {$x < $array_x0} {
    set along  [expr {$core_y1 - $y}]
    set across [expr {$x - $core_x0}]
  } else {
    set along  [expr {$core_y1 - $core_y0 + $x - $array_x0}]
    set across [expr {$y - $core_y0}]
  }
  lappend flops [list $along $across $inst $x $y]
}
set flops [lsort -integer -index 0 $flops]

set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in\[*}]]

# ============================================================================
# Top segments
# ============================================================================

# Equal pieces along the L, each walked in bands 8 rows deep, back and forth
# across the strip. The flops behind clock gates are walked apart from the
# others: their banks come out about 20 ps earlier than the register tree
# at FF, so every shift hop from one to the other took hold buffers.
# Walked apart, a piece has one such hop.
set band_width [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc clock_group {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set pieces {}
for {set piece 0} {$piece < $chains} {incr piece} {
  set first [expr {$piece * [llength $flops] / $chains}]
  set last  [expr {($piece + 1) * [llength $flops] / $chains - 1}]
  set members [lrange $flops $first $last]
  set start [lindex $members 0 0]
  set keyed {}
  foreach flop $members {
    lassign $flop along across inst
    set band [expr {($along - $start) / $band_width}]
    lappend keyed [list [clock_group $inst] $band [expr {$band % 2 ? -$across : $across}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set walk [lmap entry $keyed { lindex $entry 3 }]
  lappend pieces $walk
}

proc piece_end {walk which} {
  lrange [lindex $walk $which] 3 4
}

# ============================================================================
# Tile segments
# ============================================================================

# Each top chain passes through two tiles of one column, one above the
# other, and through both chains of each. In a tile, scan_in[1] is the
# westmost scan pin and scan_out[1] lies beside scan_in[0], so chain 1 comes
# first.
set groups {}
foreach rows {{0 1} {2 3}} {
  for {set column 0} {$column < 4} {incr column} {
    lappend groups [lmap row $rows { $block findInst u_tile_${row}_$column }]
  }
}
set tile_chain_order {1 0}

# Segment list and the wire between its tile pins, for tiles in this order
proc tile_route {tiles} {
  global tile_chain_order
  set segments {}
  set length 0
  set previous {}
  foreach tile $tiles {
    foreach chain $tile_chain_order {
      set input  [pin_center [$tile findITerm scan_in\[$chain\]]]
      set output [pin_center [$tile findITerm scan_out\[$chain\]]]
      if {[llength $previous]} {
        set length [expr {$length + [distance $previous $input]}]
      }
      lappend segments [list $tile $chain $input $output]
      set previous $output
    }
  }
  list $segments $length
}

# Cheapest way through one piece and one group between two ports: the
# piece in either direction and the tiles in either order. Returns the
# length, the flops in order and the tile segments.
proc chain_route {walk tiles port_in port_out} {
  set best {}
  foreach flops [list $walk [lreverse $walk]] {
    foreach order [list $tiles [lreverse $tiles]] {
      lassign [tile_route $order] segments inside
      set length [expr {[distance $port_in [piece_end $flops 0]] \
        + [distance [piece_end $flops end] [lindex $segments 0 2]] \
        + $inside + [distance [lindex $segments end 3] $port_out]}]
      if {![llength $best] || $length < [lindex $best 0]} {
        set best [list $length $flops $segments]
      }
    }
  }
  return $best
}

# ============================================================================
# Pieces, groups and ports
# ============================================================================

# Pieces are matched to groups against the middle of the scan ports, and
# the pairs then to the chains' own ports, each at the least total wire
set port_points {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend port_points [port_center scan_in\[$chain\]] [port_center scan_out\[$chain\]]
}
set middle [group_center $port_points]

set costs {}
foreach walk $pieces {
  lappend costs [lmap tiles $groups { lindex [chain_route $walk $tiles $middle $middle] 0 }]
}
lassign [best_assignment $costs] total group_of_piece

set costs {}
foreach walk $pieces group $group_of_piece {
  set row {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend row [lindex [chain_route $walk [lindex $groups $group] \
      [port_center scan_in\[$chain\]] [port_center scan_out\[$chain\]]] 0]
  }
  lappend costs $row
}
lassign [best_assignment $costs] total chain_of_piece
utl::info FLW 942 "Scan chains planned with [format %.0f [expr {$total / [$block getDbUnitsPerMicron]}]] um between stages"

# ============================================================================
# Stitching
# ============================================================================

set port_buffer [$db findMaster BUFx4f_ASAP7_75t_L]

foreach walk $pieces group $group_of_piece chain $chain_of_piece {
  lassign [chain_route $walk [lindex $groups $group] \
    [port_center scan_in\[$chain\]] [port_center scan_out\[$chain\]]] length order segments

  # Scan input through its own buffer
  set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
  set input_buffer [add_buffer $port_buffer scan_in_buffer_$chain [port_center scan_in\[$chain\]] $scan_in {}]
  set previous [[$input_buffer findITerm Y] getNet]

  foreach flop $order {
    set scan_pin [[lindex $flop 2] findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[[lindex $flop 2] findITerm QN] getNet]
  }

  # Tile scan inputs are tied low in the netlist
  foreach segment $segments {
    lassign $segment tile tile_chain
    set input [$tile findITerm scan_in\[$tile_chain\]]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL"} {
      remove_tie $tie_net
    }
    $input connect $previous
    set output [$tile findITerm scan_out\[$tile_chain\]]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$tile getName]_scan_out_$tile_chain]
      $output connect $previous
    }
  }

  # The netlist ties the scan output low until the chains exist
  set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$output_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set output_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  $output_buffer setLocation {*}[port_center scan_out\[$chain\]]
  $output_buffer setPlacementStatus PLACED

  utl::info FLW 943 "Scan chain $chain: [llength $order] top flops, then\
    [join [lmap segment $segments { format %s/%d [[lindex $segment 0] getName] [lindex $segment 1] }] {, }]"
}

# ============================================================================
# Scan enable tree
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Placement buffered the enable where it saw fit. Those buffers are taken
# out, so that the tree below is the only one.
set loads {}
set pending [list $scan_enable]
set placed_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend placed_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
}
foreach inst $placed_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $scan_enable && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
foreach load $loads {
  if {[$load getNet] ne $scan_enable} {
    move_pin $load $scan_enable
  }
}

# Cells of the strips hang on leaves of up to 32 pins. The tiles' pins join
# the tree one level up, beside the leaves, since each tile is a single
# load. The tree is dont_touch, or timing repair would take it apart for
# the enable's wide slack; its long nets are still buffered by repair.
set cell_points {}
set tile_points {}
foreach load $loads {
  set inst [$load getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_points [concat [pin_center $load] [list $load]]
  } else {
    lappend cell_points [concat [center $inst] [list $load]]
  }
}

set levels {
  leaf   32 BUFx6f_ASAP7_75t_L
  branch 8  BUFx12f_ASAP7_75t_L
  trunk  8  BUFx12f_ASAP7_75t_L
}
set points $cell_points
foreach {level size cell} $levels {
  if {$level eq "branch"} {
    set points [concat $points $tile_points]
  }
  set master [$db findMaster $cell]
  set next {}
  set index 0
  foreach group [split_groups $points $size] {
    set location [group_center $group]
    set buffer [add_buffer $master scan_en_${level}_$index $location $scan_enable \
      [lmap point $group { lindex $point 2 }]]
    $buffer setDoNotTouch 1
    lappend next [concat $location [list [$buffer findITerm A]]]
    incr index
  }
  utl::info FLW 944 "Scan enable: $index $level buffers"
  set points $next
}
set root [add_buffer [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_root [port_center scan_en] \
  $scan_enable [lmap point $points { lindex $point 2 }]]
$root setDoNotTouch 1
utl::info FLW 945 "Scan enable: [llength $cell_points] cell pins and [llength $tile_points] tile pins,\
  [llength $placed_buffers] placement buffers replaced"

global_connect

# ============================================================================
# Legalization and repair
# ============================================================================

# The new chain nets run up to 300 um between the strips and the tiles, so
# they get repeaters before the tree is built. Repeaters placed for slew
# alone leave the last tile of a chain about 130 ps short of its scan_out
# budget in the functional mode at 800 ps, so a setup pass follows.
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# The last legalization before the tree may leave a port register across
# the west strip's edge
source [file join [file dirname [info script]] .. sabal_mxu strip_registers.tcl]
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Chain list
# ============================================================================

# Traced again from the finished netlist, through any repeaters, so that the
# list holds what was built
set tile_lengths {}
set tile_file [open $::env(TILE_CHAINS_FILE)]
foreach line [lrange [split [string trim [read $tile_file]] \n] 1 end] {
  lassign $line tile_chain flops inversions
  dict set tile_lengths $tile_chain [list $flops $inversions]
}
close $tile_file

set listing [open $::env(SCAN_CHAINS_FILE) w]
puts $listing "# Scan chains of sabal_mxu, each from scan_in\[c\] to scan_out\[c\], segments in shift order."
puts $listing "# Every SDFH passes its bit on from QN, so each flop counts as an inversion."
puts $listing "# Instance names are those of the netlist, without escapes."
puts $listing [format "%-6s %-12s %-52s %-52s %6s %11s" "#chain" segment from to flops inversions]
set top_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set total_flops 0
  set total_inversions 0
  set segment_flops 0
  set segment_inversions 0
  set first ""
  set last ""
  set position 0
  while 1 {
    lassign [scan_next $net] kind object inverters
    incr segment_inversions $inverters
    if {$kind eq "flop"} {
      incr segment_flops
      incr segment_inversions
      set name [string map {\\ {}} [$object getName]]
      if {$first eq ""} {
        set first $name
      }
      set last $name
      lappend top_flops [list $chain $position $name]
      incr position
      set net [[$object findITerm QN] getNet]
      continue
    }
    if {$segment_flops} {
      puts $listing [format "%-6d %-12s %-52s %-52s %6d %11d" $chain top $first $last \
        $segment_flops $segment_inversions]
      incr total_flops $segment_flops
      incr total_inversions $segment_inversions
      set segment_flops 0
      set segment_inversions 0
      set first ""
    } elseif {$segment_inversions} {
      incr total_inversions $segment_inversions
      set segment_inversions 0
    }
    if {$kind eq "port"} break
    set tile [$object getInst]
    set pin [[$object getMTerm] getName]
    regexp {\[(\d+)\]} $pin -> tile_chain
    lassign [dict get $tile_lengths $tile_chain] flops inversions
    puts $listing [format "%-6d %-12s %-52s %-52s %6d %11d" $chain [$tile getName] $pin \
      scan_out\[$tile_chain\] $flops $inversions]
    incr total_flops $flops
    incr total_inversions $inversions
    set net [[$tile findITerm scan_out\[$tile_chain\]] getNet]
  }
  if {[$object getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 946 "Scan chain $chain ends at [$object getName]"
  }
  puts $listing [format "%-6d %-12s %-52s %-52s %6d %11d" $chain total scan_in\[$chain\] \
    scan_out\[$chain\] $total_flops $total_inversions]
}

puts $listing "\n# Top flops in shift order"
puts $listing [format "%-6s %-8s %s" "#chain" position instance]
foreach entry $top_flops {
  puts $listing [format "%-6d %-8d %s" {*}$entry]
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
