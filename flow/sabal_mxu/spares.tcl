# ============================================================================
# spares.tcl : spare cell groups of the top, after global placement
# ============================================================================

source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set array_box [[$block findInst u_tile_0_0] getBBox]
set array_x0  [$array_box xMin]
set array_y0  [$array_box yMin]

# ============================================================================
# Registers and their regions
# ============================================================================

# A group is placed so that it lies within the radius of each register that
# it is meant to serve. The radius stays under the 25 um of the
# specification, since legalization moves the groups by a few microns.
set radius [expr {21.0 * $dbu}]

set clock_net     [[$block findBTerm clk] getNet]
set reg_clock_net [[$block findBTerm reg_clk] getNet]

proc spares::region {x y array_x0 array_y0} {
  if {$x < $array_x0} {
    return west
  }
  if {$y < $array_y0} {
    return south
  }
  return channel
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [[$inst findITerm CLK] getNet]
  set domain [expr {$clock eq $reg_clock_net ? "reg_clk" : "clk"}]
  set weighted [regexp {^(u_ingress|u_handshake|u_regs)\.} [$inst getName]]
  lappend registers [list $x $y [spares::region $x $y $array_x0 $array_y0] $domain $weighted]
}
utl::info FLW 951 "[llength $registers] registers to cover with spare groups"

# ============================================================================
# Group places
# ============================================================================

# Each region is swept along its length. A group goes as far along as the
# first register not yet covered allows, on the line that the region's
# groups keep: in the west strip its east side, away from the pin band and
# the operand wiring; in the south strip its middle; in a channel the
# register's own place.
set west_x  [expr {[$core xMin] + 17.0 * $dbu}]
set south_y [expr {([$core yMin] + $array_y0) / 2}]

proc spares::covered {register centre radius} {
  lassign $register x y
  lassign $centre cx cy
  expr {hypot($x - $cx, $y - $cy) <= $radius}
}

set centres {}
foreach region {west south channel} {
  set axis [expr {$region eq "south" ? 0 : 1}]
  set members [lsort -integer -index $axis [lsearch -all -inline -index 2 $registers $region]]
  foreach register $members {
    set done 0
    foreach centre $centres {
      if {[spares::covered $register [lrange $centre 0 1] $radius]} {
        set done 1
        break
      }
    }
    if {$done} continue

    lassign $register x y
    switch $region {
      west {
        set reach [expr {sqrt(max(0.0, $radius * $radius - ($west_x - $x) ** 2))}]
        set centre [list $west_x [expr {min(round($y + 0.9 * $reach), [$core yMax] - 2 * $dbu)}]]
      }
      south {
        set reach [expr {sqrt(max(0.0, $radius * $radius - ($south_y - $y) ** 2))}]
        set centre [list [expr {min(round($x + 0.9 * $reach), [$core xMax] - 2 * $dbu)}] $south_y]
      }
      channel {
        set centre [list $x $y]
      }
    }
    set index [llength [lsearch -all -index 2 $centres $region]]
    lappend centres [concat $centre [list $region spare_$region$index]]
  }
}

# Registers each group serves, by kind, for the share of flops
set served [dict create]
foreach register $registers {
  set best ""
  set best_distance 1e30
  foreach centre $centres {
    lassign $centre cx cy region name
    set distance [expr {hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lassign $register x y region domain weighted
  dict incr served "$best $domain"
  if {$weighted && $domain eq "clk"} {
    dict incr served "$best weighted"
  }
}

# ============================================================================
# Flops for each group
# ============================================================================

# The reserve is three changes of the size of release 1.1's depth log: 14
# scan flops and 10 reg_clk synchronizer flops each, so 42 and 30, here
# 48 and 32. Every group gets one scan flop. The rest go by the ingress,
# handshake and register-port registers that each group serves. The reg_clk
# spares go to the south strip's groups by the reg_clk registers they serve.
proc spares::share {total weights} {
  set sum [tcl::mathop::+ 0 {*}[dict values $weights]]
  set shares [dict create]
  set given 0
  dict for {name weight} $weights {
    set count [expr {$sum ? int(floor(double($total) * $weight / $sum)) : 0}]
    dict set shares $name $count
    incr given $count
  }
  foreach name [lsort [dict keys $weights]] {
    if {$given >= $total} break
    if {[dict get $weights $name] > 0} {
      dict incr shares $name
      incr given
    }
  }
  return $shares
}

set scan_weights [dict create]
set sync_weights [dict create]
foreach centre $centres {
  set name [lindex $centre 3]
  dict set scan_weights $name [expr {[dict exists $served "$name weighted"] ? [dict get $served "$name weighted"] : 0}]
  if {[lindex $centre 2] eq "south"} {
    dict set sync_weights $name [expr {[dict exists $served "$name reg_clk"] ? [dict get $served "$name reg_clk"] : 0}]
  }
}
set scan_extra [spares::share [expr {48 - [llength $centres]}] $scan_weights]
set sync_flops [spares::share 32 $sync_weights]

# ============================================================================
# Groups
# ============================================================================

# Six gates in each channel group, where a group serves only a few of the
# readout's registers and the tracks are few, and the rest of at least 220
# gates spread over the groups of the strips, ten or more each
set channel_groups [llength [lsearch -all -index 2 $centres channel]]
set strip_groups [expr {[llength $centres] - $channel_groups}]
set strip_gates [expr {max(10, (220 - 6 * $channel_groups + $strip_groups - 1) / $strip_groups)}]
set gate_counts [dict create west $strip_gates south $strip_gates channel 6]

set totals [dict create cells 0 scan 0 sync 0 gates 0]
foreach centre $centres {
  lassign $centre x y region name
  set flops {}
  set scan_count [expr {1 + [dict get $scan_extra $name]}]
  for {set index 0} {$index < $scan_count} {incr index} {
    lappend flops [list ${name}_flop$index SDFHx1 $clock_net]
  }
  set sync_count [expr {[dict exists $sync_flops $name] ? [dict get $sync_flops $name] : 0}]
  for {set index 0} {$index < $sync_count} {incr index} {
    lappend flops [list u_sync_${name}_flop$index DFFHQNx1 $reg_clock_net]
  }
  set gates_per_group [dict get $gate_counts $region]
  dict incr totals cells [spares::make_group $name $x $y $gates_per_group $flops]
  dict incr totals scan $scan_count
  dict incr totals sync $sync_count
  dict incr totals gates $gates_per_group
  utl::info FLW 952 [format "%-16s %-8s (%7.2f, %7.2f) um  %d scan, %d reg_clk flops, %d gates" \
    $name $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $scan_count $sync_count $gates_per_group]
}
utl::info FLW 953 "[llength $centres] spare groups, [dict get $totals cells] cells:\
  [dict get $totals scan] scan flops, [dict get $totals sync] reg_clk flops, [dict get $totals gates] gates"
