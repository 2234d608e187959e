# ============================================================================
# tile_stitch.tcl : scan chains and scan enable tree by location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Spare flops join the chains, so their groups come first
source [file join [file dirname [info script]] tile_spares.tcl]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gates are dont_touch, which also locks their pins, so the lock is
# lifted while a pin moves
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $locked
}

# Places a new buffer between a driving net and some of its loads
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
  set count [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# ============================================================================
# Scan flops
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [center $inst] [list $inst]]
  }
}

# ============================================================================
# Chains
# ============================================================================

# The flops are halved at the median x, and the chain whose scan input lies
# further west takes the west half
set chain_ports {}
foreach chain {0 1} {
  lappend chain_ports [list [lindex [port_center scan_in\[$chain\]] 0] $chain]
}
set chain_ports [lsort -integer -index 0 $chain_ports]

set by_x [lsort -integer -index 0 $flops]
set half [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]

# Each half is walked in an even number of vertical strips, up one strip and
# down the next, from the strip nearest the scan input, so that the chain
# starts and ends at the south edge where its ports are
set strip_width [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set chains {}
foreach members $halves port $chain_ports {
  lassign $port port_x chain
  set xs [lmap flop $members { lindex $flop 0 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set strips [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $strip_width)))}]
  set step [expr {($x_max - $x_min + 1) / double($strips)}]
  set from_east [expr {abs($port_x - $x_max) < abs($port_x - $x_min)}]

  set keyed {}
  foreach flop $members {
    lassign $flop x y
    set strip [expr {int(($x - $x_min) / $step)}]
    if {$from_east} {
      set strip [expr {$strips - 1 - $strip}]
    }
    set rank [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $rank [lindex $flop 2]]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  dict set chains $chain $order
}

# ============================================================================
# Stitching
# ============================================================================

set port_buffer [$db findMaster BUFx4f_ASAP7_75t_L]

dict for {chain order} $chains {
  set scan_in  [[$block findBTerm scan_in\[$chain\]] getNet]
  set scan_out [$block findBTerm scan_out\[$chain\]]

  # Scan input through its own buffer
  set input_buffer [add_buffer $port_buffer scan_in_buffer_$chain [port_center scan_in\[$chain\]] $scan_in {}]
  set previous [[$input_buffer findITerm Y] getNet]

  foreach flop $order {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan output low until the chains exist
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tie_net
  set output_net [odb::dbNet_create $block scan_out\[$chain\]]
  $scan_out connect $output_net

  set output_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  $output_buffer setLocation {*}[port_center scan_out\[$chain\]]
  $output_buffer setPlacementStatus PLACED

  utl::info FLW 920 "Scan chain $chain: [llength $order] flops"
}

# ============================================================================
# Scan enable tree
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Global placement buffers the enable where it sees fit. Those buffers are
# taken out, so that the tree below is the only one.
set loads {}
set pending [list $scan_enable]
set old_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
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

# Leaves of up to 32 pins, branches of up to 8 leaves, one root at the port.
# The tree is kept dont_touch, because timing repair would otherwise take
# it apart and rebuild it for the enable's wide slack.
set levels {
  leaf   32 BUFx6f_ASAP7_75t_L
  branch 8  BUFx12f_ASAP7_75t_L
}
set points [lmap load $loads { concat [center [$load getInst]] [list $load] }]
foreach {level size cell} $levels {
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
  utl::info FLW 921 "Scan enable: $index ${level} buffers"
  set points $next
}
set root [add_buffer [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_root [port_center scan_en] \
  $scan_enable [lmap point $points { lindex $point 2 }]]
$root setDoNotTouch 1

utl::info FLW 922 "Scan enable: [llength $loads] pins, [llength $old_buffers] placement buffers replaced"

global_connect
