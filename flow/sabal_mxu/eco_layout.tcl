# ============================================================================
# eco_layout.tcl : functional ECO on the routed top
# ============================================================================

# The edit list comes from the synthesis of the changed RTL: new registers,
# the gates of their fan-in cones that the released layout lacks, and the
# released registers whose D pins move to the new logic.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] .. scripts top_scan_trace.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set ::report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  utl::info FLW 1000 $text
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc counted {count word} {
  expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

proc microns {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Edit list and released state
# ============================================================================

set edits [dict create register {} cell {} reconnect {}]
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict lappend edits [lindex $line 0] [lrange $line 1 end]
}
close $file

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set taken [lsearch -all -inline -glob [concat [dict keys $released] \
  [lmap net [$block getNets] { $net getName }]] eco_*]
if {[llength $taken]} {
  utl::error FLW 1001 "The released layout already has [llength $taken] eco_ names, such as [lindex $taken 0]"
}

# A released net must exist, and a new one is made on first use
proc layout_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    utl::error FLW 1002 "Net $name is not in the released layout"
  }
  return [odb::dbNet_create $block $name]
}

proc is_load {iterm} {
  expr {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

# ============================================================================
# Timing
# ============================================================================

# Extracted wires at both corners, in both modes as sign-off times them.
# The constraints are read after the parasitics, since their port budgets
# count from the clock tree as loaded.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
set ::corners {slow fast}
set ::scenes {slow fast shift_slow shift_fast}

proc extract {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set_mode func
  read_sdc $::env(TOP_FUNC_SDC)
  if {![info exists ::shift_defined]} {
    read_spef -name $name $spef
    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    foreach corner $::corners {
      define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef $name
    }
    set ::shift_defined 1
  } else {
    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    foreach corner $::corners {
      read_spef -corner shift_$corner $spef
    }
  }
  set_mode func
}

# {scene kind} -> {slack pin}, the worst end of the whole design
proc design_worst {} {
  set worst [dict create]
  foreach scene $::scenes {
    foreach kind {max min} {
      set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      dict set worst $scene $kind [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

extract eco_released
set released_worst [design_worst]

# The incremental router follows every edit from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# New gates and registers
# ============================================================================

# Gates
set added {}
foreach gate [dict get $edits cell] {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend added $inst
}
set gate_count [llength $added]

# Registers
set core_flops {}
set sync_flops {}
set clock_of [dict create]
foreach register [dict get $edits register] {
  lassign $register name master clock data output
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D] connect [layout_net $data]
  [$inst findITerm QN] connect [layout_net $output]
  dict set clock_of [$inst getName] $clock
  if {[string match SDF* $master]} {
    lappend core_flops $inst
  } else {
    lappend sync_flops $inst
  }
  lappend added $inst
}
note "[llength $added] cells added: $gate_count gates, [llength $core_flops] scan flops,\
  [llength $sync_flops] synchronizer flops"

# ============================================================================
# Changed registers and the logic they leave
# ============================================================================

# New D inputs
set touched {}
foreach change [dict get $edits reconnect] {
  lassign $change name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [layout_net $net]
}

# A released combinational cell that drives no load any more is removed,
# and so on back through its inputs. Registers, blocks and dont_touch
# cells stay whatever they drive.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending $touched
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net]} continue
  set driver [lindex [$net getITerms] 0]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
  set outputs {}
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      incr busy [load_count [$iterm getNet]]
    }
  }
  if {$busy} continue
  foreach iterm [$inst getITerms] {
    if {[is_load $iterm] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}
note "[llength $removed] released cells removed, as they drove nothing after the change"
foreach entry [lsort -index 0 $removed] {
  puts $::report [format "  removed  %-48s %s" {*}$entry]
}

# ============================================================================
# Starting places
# ============================================================================

# Each new cell starts at the centre of the pins it connects to, taken by
# turns, so that chains of new cells settle between their fixed ends. Clock,
# scan enable and scan nets are not hooked up yet and do not pull.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}

proc pin_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {[dict exists $places [$owner getName]]} {
        lappend points [dict get $places [$owner getName]]
      } elseif {![dict exists $::new_names [$owner getName]]} {
        lappend points [lrange [$other getAvgXY] 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# Thirty turns are several times the depth of the cones
set places [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points [pin_points $inst $places]
    if {[llength $points]} {
      dict set places [$inst getName] [mean_point $points]
    }
  }
}

set core [$block getCoreArea]
set targets [dict create]
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  dict set targets [$inst getName] [list $x $y]
}

# ============================================================================
# Legal places
# ============================================================================

set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [lsearch -all -inline -glob [lmap master [concat {*}[lmap lib [$db getLibs] { $lib getMasters }]] {
    $master getName }] $pattern] {
    lappend fill_masters $master
  }
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fill_masters}
}

# Fillers are taken out only in the row of each cell to be placed, a
# micron either side of it at first, and a wider window is tried where the
# legalizer finds no room. Every released cell, fillers included, is held
# while the new ones are legalized, so the legalizer's warning that fillers
# are still in place is expected.
set ::fillers_removed {}
proc place_new {cells} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set units [$block getDbUnitsPerMicron]
  foreach margin {1 2 4 8 16} {
    set boxes [dict create]
    foreach inst $cells {
      lassign [dict get $::targets [$inst getName]] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      set box [list [expr {$x - $margin * $units}] $y \
        [expr {$x + [$master getWidth] + $margin * $units}] [expr {$y + [$master getHeight]}]]
      set key [expr {[lindex $box 1] / (10 * $row_height)}]
      foreach bucket [list [expr {$key - 1}] $key [expr {$key + 1}]] {
        dict lappend boxes $bucket $box
      }
    }
    foreach inst [$block getInsts] {
      if {![is_fill $inst]} continue
      set box [$inst getBBox]
      set key [expr {[$box yMin] / (10 * $row_height)}]
      if {![dict exists $boxes $key]} continue
      foreach window [dict get $boxes $key] {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          if {[dict exists $::released [$inst getName]]} {
            lappend ::fillers_removed [$inst getName]
          }
          odb::dbInst_destroy $inst
          break
        }
      }
    }

    set moving [dict create]
    foreach inst $cells {
      dict set moving [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {!$failed && ![catch {check_placement -verbose}]} {
      set moves [lmap inst $cells {
        distance [dict get $::targets [$inst getName]] [$inst getLocation]
      }]
      note "[llength $cells] cells legalized with fillers cleared $margin um around them,\
        [microns [tcl::mathfunc::max {*}$moves]] um from their starting places at most"
      return
    }
    utl::warn FLW 1003 "No legal places with fillers cleared $margin um around the new cells: $message"
  }
  utl::error FLW 1004 "The new cells found no legal places"
}

place_new $added

# ============================================================================
# Clock, scan enable and scan chain
# ============================================================================

# The nearest leaf of each tree, measured from its buffer
proc leaves {pattern} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend found [list $net [center [$iterm getInst]]]
      }
    }
  }
  return $found
}

proc nearest {choices point} {
  set best {}
  foreach choice $choices {
    set length [distance [lindex $choice 1] $point]
    if {![llength $best] || $length < [lindex $best 1]} {
      set best [list [lindex $choice 0] $length]
    }
  }
  lindex $best 0
}

# Clock and scan enable leaves
set clock_leaves [dict create \
  clk     [leaves clknet_leaf_*_clk_registers_net] \
  reg_clk [leaves clknet_leaf_*_reg_clk]]
set enable_leaves [leaves scan_en_leaf_*_net]
# Each register takes the nearest leaf that has taken fewer than
# leaf_share of them. Every added sink delays the released registers of its
# leaf by about half a picosecond and takes that from their hold slack.
set leaf_share 4
set leaf_loads [dict create]
foreach inst [concat $core_flops $sync_flops] {
  set open {}
  foreach leaf [dict get $clock_leaves [dict get $clock_of [$inst getName]]] {
    set name [[lindex $leaf 0] getName]
    if {[dict exists $leaf_loads $name] && [llength [dict get $leaf_loads $name]] >= $leaf_share} continue
    lappend open $leaf
  }
  set leaf [nearest $open [center $inst]]
  [$inst findITerm CLK] connect $leaf
  dict lappend leaf_loads [$leaf getName] [$inst getName]
}
dict for {leaf names} $leaf_loads {
  note "Clock leaf $leaf takes [counted [llength $names] {new register}],\
    [llength [[$block findNet $leaf] getITerms]] pins now"
}
foreach inst $core_flops {
  [$inst findITerm SE] connect [nearest $enable_leaves [center $inst]]
}

# The new scan flops go into the chain of u_ingress.errors[0] as one
# segment, in the order of a walk to the nearest flop still left, between
# the two flops of that chain nearest to them where both hang on their own
# clock's tree. A flop of the other clock on either side would put another
# crossing into the chain, which in shift mode costs hold buffers.
# Released chains
set released_chains [open $::env(RELEASED_CHAINS)]
set chain_flops [dict create]
set listing 0
foreach line [split [read $released_chains] \n] {
  if {[string match "# Top flops*" $line]} {
    set listing 1
  } elseif {$listing && [llength $line] == 3 && [string is integer [lindex $line 0]]} {
    dict lappend chain_flops [lindex $line 0] [lindex $line 2]
  }
}
close $released_chains
set host_chain ""
dict for {chain names} $chain_flops {
  if {{u_ingress.errors[0]$_DFF_P_} in $names} {
    set host_chain $chain
  }
}
if {$host_chain eq ""} {
  utl::error FLW 1005 "No released chain holds u_ingress.errors\[0\]"
}

# Place of the segment
set core_leaves {}
foreach inst $core_flops {
  foreach leaf [dict get $clock_leaves [dict get $clock_of [$inst getName]]] {
    lappend core_leaves [[lindex $leaf 0] getName]
  }
}
proc on_leaves {inst leaves} {
  expr {[[[$inst findITerm CLK] getNet] getName] in $leaves}
}
set candidates {}
foreach name [dict get $chain_flops $host_chain] {
  set inst [$block findInst $name]
  lassign [scan_next [[$inst findITerm QN] getNet]] kind next
  if {[on_leaves $inst $core_leaves] && $kind eq "flop" && [on_leaves $next $core_leaves]} {
    lappend candidates [list $inst [center $inst]]
  }
}
if {![llength $candidates]} {
  utl::error FLW 1006 "Chain $host_chain has no two flops in a row on the new flops' clock"
}
set middle [mean_point [lmap inst $core_flops { center $inst }]]
set anchor [nearest $candidates $middle]

set segment {}
set left $core_flops
set previous $anchor
while {[llength $left]} {
  set next [nearest [lmap inst $left { list $inst [center $inst] }] [center $previous]]
  lappend segment $next
  set left [lsearch -all -inline -not -exact $left $next]
  set previous $next
}

# Stitching
set follower [[lindex [scan_next [[$anchor findITerm QN] getNet]] 1] findITerm SI]
set feed [$follower getNet]
lappend touched [$feed getName]
$follower disconnect
foreach inst $segment {
  [$inst findITerm SI] connect $feed
  set feed [[$inst findITerm QN] getNet]
}
$follower connect $feed
note "Scan chain $host_chain takes the [llength $segment] new flops behind [string map {\\ {}} [$anchor getName]]"

# Every signal pin of a new cell is connected, and every new net has one
# driver and a load
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      utl::error FLW 1010 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers [llength [lsearch -all -not [lmap iterm [$net getITerms] { is_load $iterm }] 1]]
  if {$drivers != 1 || ![load_count $net]} {
    utl::error FLW 1011 "New net [$net getName] has $drivers drivers and [load_count $net] loads"
  }
}

# ============================================================================
# Routing of what changed
# ============================================================================

# A report that has lines but no violation the count can read stops the run
proc drc_count {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    utl::error FLW 1009 "Unread DRC report $report"
  }
  return $count
}

# Every net with a new, moved or removed pin loses its wires and is routed
# again. The global router refuses a route with overflow, so detailed
# routing starts only on a clean estimate.
set route_rounds 0
proc reroute {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  incr ::route_rounds
  set drc [file join $::env(REPORTS_DIR) eco_drc_$::route_rounds.rpt]
  detailed_route -output_drc $drc -verbose 0
  filler_placement -prefix eco_fill_${::route_rounds}_ $::env(FILL_CELLS)
  global_connect
  check_placement
  note "[llength $nets] nets routed again, [drc_count $drc] DRC violations left"
  return $nets
}

proc cell_nets {cells} {
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  return $names
}

# Route and antennas
set rerouted [reroute [concat [cell_nets $added] $touched]]

set antennas [check_antennas]
note "$antennas nets break the antenna rules"
# The kit has no diode cell, so antennas are mended with bridges
if {$antennas} {
  global_route -start_incremental
  repair_antennas -jumper_only
  reroute {}
  note "[check_antennas] nets break the antenna rules after repair"
}

# The ends of every path that starts or ends at a new or changed register:
# their D and scan inputs and the scan input behind the new segment
set end_pins {}
foreach inst [concat $core_flops $sync_flops] {
  lappend end_pins [$inst getName]/D
}
foreach inst $core_flops {
  lappend end_pins [$inst getName]/SI
}
foreach change [dict get $edits reconnect] {
  lappend end_pins [lindex $change 0]/D
}
lappend end_pins [[$follower getInst] getName]/[[$follower getMTerm] getName]
set end_pins [lmap pin $end_pins { string map {\\ {}} $pin }]

# {scene kind} -> {slack pin}, the worst of the new ends
proc worst_ends {} {
  set worst [dict create]
  set pins [get_pins $::end_pins]
  foreach scene $::scenes {
    foreach kind {max min} {
      foreach end [find_timing_paths -to $pins -path_delay $kind -scenes $scene \
          -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst $scene $kind $pin] || $slack < [dict get $worst $scene $kind $pin]} {
          dict set worst $scene $kind $pin $slack
        }
      }
    }
  }
  return $worst
}

proc report_worst {title worst} {
  note "Worst slack of the new paths, $title (ps)"
  puts $::report [format "  %-12s %10s %10s   %s" scene setup hold "worst ends"]
  foreach scene $::scenes {
    set row {}
    set names {}
    foreach kind {max min} {
      if {![dict exists $worst $scene $kind]} {
        lappend row none
        continue
      }
      set ends [lsort -real -stride 2 -index 1 [dict get $worst $scene $kind]]
      lappend row [format %.1f [lindex $ends 1]]
      lappend names [lindex $ends 0]
    }
    puts $::report [format "  %-12s %10s %10s   %s" $scene {*}$row [join $names ", "]]
  }
}

# Slack as routed
extract eco_routed
set before [worst_ends]
report_worst "routed" $before

# ============================================================================
# Repair on the new paths
# ============================================================================

# A hold miss gets buffers ahead of its pin, one for every hold_step of
# the miss, where setup keeps three times that delay at every scene. A
# setup miss gets the new gates on its path sized up one step. Both are
# placed and routed as above, and every round is timed again, so a short
# count is made up in the next round.
# The flow's own hold margin is the target
set hold_margin $::env(HOLD_SLACK_MARGIN)
# The smallest buffer that the flow's dont_use list leaves
set hold_cell BUFx2_ASAP7_75t_L
set hold_step 10.0

proc larger {master} {
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem size flavour]} {
    return ""
  }
  foreach step {2 3 4 5 6 8 10 12 16} {
    if {$step > $size && [[ord::get_db] findMaster $stem$step$flavour] ne "NULL"} {
      return $stem$step$flavour
    }
  }
  return ""
}

set worst $before
set repaired {}
for {set round 1} {$round <= 3} {incr round} {
  set hold_pins [dict create]
  set setup_pins [dict create]
  foreach scene $::scenes {
    if {![dict exists $worst $scene]} continue
    dict for {pin slack} [dict get $worst $scene min] {
      if {$slack < $hold_margin} {
        set need [expr {$hold_margin - $slack}]
        if {![dict exists $hold_pins $pin] || [dict get $hold_pins $pin] < $need} {
          dict set hold_pins $pin $need
        }
      }
    }
    dict for {pin slack} [dict get $worst $scene max] {
      if {$slack < 0} {
        dict set setup_pins $pin $scene
      }
    }
  }
  if {![dict size $hold_pins] && ![dict size $setup_pins]} break

  # Hold buffers
  global_route -start_incremental
  set changed {}
  dict for {pin need} $hold_pins {
    set room [tcl::mathfunc::min {*}[lmap scene $::scenes {
      expr {[dict exists $worst $scene max $pin] ? [dict get $worst $scene max $pin] : 1e9}
    }]]
    set count [expr {int(ceil($need / $hold_step))}]
    if {$room < 3 * $count * $hold_step} {
      utl::warn FLW 1007 "Hold at $pin needs [format %.1f $need] ps, setup leaves [format %.1f $room] ps"
      continue
    }
    set load [$block findInst [file dirname $pin]]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
        -location [lmap value [center $load] { expr {$value / double([$block getDbUnitsPerMicron])} }] \
        -buffer_name eco_hold -net_name eco_hold_net]
      lappend changed [$block findInst [get_full_name $buffer]]
    }
    note "Round $round: [counted $count {hold buffer}] ahead of $pin, [format %.1f $need] ps short"
  }
  # Setup sizes
  dict for {pin scene} $setup_pins {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $scene]
    foreach point [get_property [lindex $ends 0] points] {
      set name [file dirname [get_full_name [get_property $point pin]]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match eco_* $name] || $inst in $changed} continue
      set master [larger [[$inst getMaster] getName]]
      if {$master eq ""} continue
      replace_cell $name $master
      lappend changed $inst
    }
    note "Round $round: gates sized up on the path to $pin"
  }
  if {![llength $changed]} break

  # Placement, routing and timing
  foreach inst $changed {
    dict set ::targets [$inst getName] [$inst getLocation]
  }
  place_new $changed
  set rerouted [concat $rerouted [reroute [cell_nets $changed]]]
  set repaired [concat $repaired $changed]
  extract eco_repair_$round
  set worst [worst_ends]
  report_worst "after repair round $round" $worst
}
note "[llength [lsort -unique $repaired]] cells added or sized by repair"

# ============================================================================
# Whole design
# ============================================================================

# Slack against the release
set final_worst [design_worst]
puts $::report "\nWorst slack of the whole design, released and changed (ps)"
puts $::report [format "  %-12s %10s %10s %10s %10s   %s" scene setup "" hold "" "worst ends now"]
foreach scene $::scenes {
  set row {}
  set names {}
  foreach kind {max min} {
    lappend row [format %.1f [lindex [dict get $released_worst $scene $kind] 0]] \
      [format %.1f [lindex [dict get $final_worst $scene $kind] 0]]
    lappend names [lindex [dict get $final_worst $scene $kind] 1]
  }
  puts $::report [format "  %-12s %10s %10s %10s %10s   %s" $scene {*}$row [join $names ", "]]
}

# Released cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
note "[llength $moved] released cells moved, [llength [lsort -unique $rerouted]] nets routed again in all,\
  [llength $::fillers_removed] released fillers taken out"

# ============================================================================
# Chain list
# ============================================================================

# Traced again from the finished netlist, through any repeaters, in the
# format of the released list
set tile_lengths {}
set tile_file [open $::env(TILE_CHAINS_FILE)]
foreach line [lrange [split [string trim [read $tile_file]] \n] 1 end] {
  lassign $line tile_chain flops inversions
  dict set tile_lengths $tile_chain [list $flops $inversions]
}
close $tile_file

set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in\[*}]]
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
    utl::error FLW 1008 "Scan chain $chain ends at [$object getName]"
  }
  puts $listing [format "%-6d %-12s %-52s %-52s %6d %11d" $chain total scan_in\[$chain\] \
    scan_out\[$chain\] $total_flops $total_inversions]
  note "Scan chain $chain: $total_flops flops, $total_inversions inversions"
}

puts $listing "\n# Top flops in shift order"
puts $listing [format "%-6s %-8s %s" "#chain" position instance]
foreach entry $top_flops {
  puts $listing [format "%-6d %-8d %s" {*}$entry]
}
close $listing

# The router's reports cover the nets it routed; the whole layout is
# checked once more
set drc [file join $::env(REPORTS_DIR) eco_drc.rpt]
drt::check_drc -output_file $drc
note "Whole layout: [drc_count $drc] DRC violations, [check_antennas] nets breaking the antenna rules"
close $::report

write_db [file join $::env(RESULTS_DIR) 5_route_eco.odb]
