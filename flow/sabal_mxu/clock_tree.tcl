# ============================================================================
# clock_tree.tcl : H-tree to the tile clocks, tap for the registers
# ============================================================================

set block [ord::get_db_block]

# Cells and nets of the hand-built tree are dont_touch and the nets are
# clock nets. Repair would otherwise buffer some branches on its own and
# part the equal delays.
proc place_buffer {master name location input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $output setSigType CLOCK
  lappend ::clock_tree_nets $output
  return $output
}

set ::clock_tree_nets {}

proc midpoint {values} {
  expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}
}

# ============================================================================
# Tile clock pins
# ============================================================================

# Pin x by column and pin y by row, from the placed tiles
set pin_x {}
set pin_y {}
for {set index 0} {$index < 4} {incr index} {
  lappend pin_x [lindex [[[$block findInst u_tile_0_$index] findITerm clk] getAvgXY] 1]
  lappend pin_y [lindex [[[$block findInst u_tile_${index}_0] findITerm clk] getAvgXY] 2]
}

# Each tile's clock pin sits halfway up its west edge, so the point halfway
# between the pins of two rows lies in the channel between them. The whole
# tree stands 2 um west of the pins, so that each column's branches run in
# the vertical channel beside it.
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
set node_x [lmap x $pin_x { expr {$x - $offset} }]
set middle_x [midpoint [lrange $node_x 1 2]]
set middle_y [midpoint [lrange $pin_y 1 2]]
set lower_y  [midpoint [lrange $pin_y 0 1]]
set upper_y  [midpoint [lrange $pin_y 2 3]]

# ============================================================================
# Root
# ============================================================================

set clock    [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core_x0  [[$block getCoreArea] xMin]

# The clock gates come from synthesis as dont_touch, and are unlocked while
# their clock pins move
set loads [$clock getITerms]
set locked_loads {}
foreach load $loads {
  set inst [$load getInst]
  if {[$inst isDoNotTouch]} {
    lappend locked_loads $inst
    $inst setDoNotTouch 0
  }
  $load disconnect
}
set root [place_buffer BUFx12f_ASAP7_75t_L clk_root [list $core_x0 $port_y] $clock]

# ============================================================================
# Tile tree
# ============================================================================

# Every pin is reached through the same cells and the same wire: a feed to
# the middle of the array, then in turn 63.5, 31.8, 62.6 and 33.3 um to the
# pin, all in the channels
set feed [place_buffer BUFx12f_ASAP7_75t_L clk_tiles_feed \
  [list [expr {($core_x0 + $middle_x) / 2}] $middle_y] $root]
set center [place_buffer BUFx16f_ASAP7_75t_L clk_tiles_center [list $middle_x $middle_y] $feed]

foreach half {0 1} {
  set columns [list [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_x [midpoint [lmap column $columns { lindex $node_x $column }]]
  set branch [place_buffer BUFx12f_ASAP7_75t_L clk_tiles_half_$half [list $half_x $middle_y] $center]
  foreach column $columns {
    set x [lindex $node_x $column]
    set trunk [place_buffer BUFx16f_ASAP7_75t_L clk_tiles_column_$column [list $x $middle_y] $branch]
    foreach rows {{0 1} {2 3}} y [list $lower_y $upper_y] {
      set pair [lindex $rows 0]
      set leaf [place_buffer BUFx12f_ASAP7_75t_L clk_tiles_${column}_$pair [list $x $y] $trunk]
      foreach row $rows {
        [[$block findInst u_tile_${row}_$column] findITerm clk] connect $leaf
      }
    }
  }
}

# ============================================================================
# Register tap
# ============================================================================

# The register tap leaves the root and stands in the west strip beside it.
# Its tree then runs through as much wire as a tile's path, about 40 ps,
# and the rest of its delay is cells, so that it keeps its place against
# the tiles at SS and at FF alike. Taken from the centre of the H-tree, its
# 140 um return wire made it 16 ps later against the tiles at FF than at SS
# (run r29). post_cts.tcl adds the tiles' cell delay ahead of the tap.
set registers [place_buffer BUFx12f_ASAP7_75t_L clk_registers [list $core_x0 $middle_y] $root]
foreach load $loads {
  if {![[[$load getInst] getMaster] isBlock]} {
    $load connect $registers
  }
}

# ============================================================================
# Clock gates
# ============================================================================

# The tree builder balances neither a gate's registers against the rest
# nor one gate against another, and a gate's registers come about a gate
# and a buffer after its clock pin. The gates therefore hang on taps of
# their own that leave the root, ahead of the feed and the register tap, and
# post_cts.tcl delays each tap and gate to the registers that they meet.
# The P1 gates' registers launch into the tiles and are lined up with them,
# and the Barrett lanes' gates with each other and the register tree. No
# port register may sit behind a gate, since the port registers must stand
# within 30 ps of their mean arrival.
set port_registers [concat \
  [get_cells -quiet [get_fanout -from [get_ports {cmd_* opa_* opb_*}] -endpoints_only -only_cells]] \
  [get_cells -quiet [get_fanin -to [get_ports {cmd_* res_*}] -startpoints_only -only_cells]]]
set tile_inputs [get_pins -of_objects [get_cells u_tile_?_?] \
  -filter "direction == input && name != clk && name != scan_en && name !~ scan_in*"]
set launch_registers [get_cells -quiet [get_fanin -to $tile_inputs -startpoints_only -only_cells]]

# Database names of the instances among the timer's cells; a port among
# the start points (rst_n into cmd_ready) has none
proc instance_names {cells} {
  set names {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set port_register_names [instance_names $port_registers]
set launch_register_names [instance_names $launch_registers]

proc drives_any {gate names} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getName] in $names} {
      return 1
    }
  }
  return 0
}

set gates {}
set broadcast_gates {}
set lane_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates $inst
  if {[drives_any $inst $port_register_names]} {
    utl::error FLW 945 "Port registers behind the clock gate [$inst getName]"
  } elseif {[drives_any $inst $launch_register_names]} {
    lappend broadcast_gates $inst
  } else {
    lappend lane_gates $inst
  }
}

proc hang_gates {name gates location root} {
  set tap [place_buffer BUFx12f_ASAP7_75t_L $name $location $root]
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $tap
  }
  return $tap
}
# The broadcast gates' tap leaves the feed, beside it, and runs back to the
# west strip. The gates and their delay cells are cells alone, and their
# registers, fed from the root, stood 13 ps earlier against the tiles at FF
# than at SS (run r29). The feed and the return wire add the wire that they
# lack. Taken beside the centre buffer instead, the tap was too slow to be
# padded and the tiles had to wait 18 ps for it (run r30).
set feed_location [list [expr {($core_x0 + $middle_x) / 2}] $middle_y]
set broadcast_branch [place_buffer BUFx16f_ASAP7_75t_L clk_broadcast_branch $feed_location $feed]
set broadcast_tap [hang_gates clk_broadcast_gates $broadcast_gates [list $core_x0 $middle_y] $broadcast_branch]
set gate_tap [hang_gates clk_gates $lane_gates [list $core_x0 $middle_y] $root]
utl::info FLW 949 [format "Clock: %d gates, %d on the broadcast and %d in the readout lanes" \
  [llength $gates] [llength $broadcast_gates] [llength $lane_gates]]

foreach inst $locked_loads {
  $inst setDoNotTouch 1
}

# The tree builder is given every gated net as a root, since it builds no
# tree behind a gate that is not listed
set gated_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [list [$registers getName] [$broadcast_tap getName] [$gate_tap getName] reg_clk {*}$gated_nets]]

# The tap's own net is left free for the tree builder
foreach net $::clock_tree_nets {
  if {$net ni [list $registers $broadcast_tap $gate_tap]} {
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Routing of the hand-built nets
# ============================================================================

# The branches are routed at twice the width and spacing, so that their
# neighbours couple little and alike into each. The platform routes clock
# nets on M4 and above.
create_ndr -name clock_tree -width *2 -spacing *2
foreach net $::clock_tree_nets {
  if {$net ni [list $registers $broadcast_tap $gate_tap]} {
    assign_ndr -ndr clock_tree -net [$net getName]
  }
}

global_connect
utl::info FLW 950 "Clock: 16 tile pins on an H-tree of 15 buffers, registers on [$registers getName]"
