# ============================================================================
# clock_eco.tcl : hold repair on the routed top
# ============================================================================

# The clock sizes are final and routed here (clock_sizes.tcl). This step
# reads the extracted wires and the constraints afresh, repairs hold in both
# modes, thins the hold buffer chains, and routes every cell that changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_sized.odb 5_route.sdc
set ::routed_step clock_eco
source [file join [file dirname [info script]] routed_setup.tcl]

set changed {}
set before [masters]

# The incremental router follows every change from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Hold buffer chains
# ============================================================================

# Thinned chains keep this much hold slack, 2 ps more than the repair aims
# for. They are judged on extracted wires, but a removed buffer's delay
# counts up to the next pin only.
set hold_margin 12.0

proc path_points {pin scene kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
  set points [lmap point [get_property $end points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  list [get_property $end slack] $points
}

# The chain of hold buffers that ends at pin, nearest first, each with its
# delay to the next pin of the path
proc hold_chain {points} {
  set chain {}
  for {set index [expr {[llength $points] - 2}]} {$index >= 2} {incr index -2} {
    lassign [lindex $points $index] output output_arrival
    lassign [lindex $points $index-1] input input_arrival
    lassign [lindex $points $index+1] next next_arrival
    set name [file dirname $output]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match hold* $name] || [$inst isDoNotTouch]
        || ![string match BUF* [[$inst getMaster] getName]]
        || [llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      break
    }
    lappend chain [list $name [expr {$next_arrival - $input_arrival}]]
  }
  return $chain
}

proc remove_hold_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return [$input getName]
}


# ============================================================================
# Hold repair on the new clock arrivals
# ============================================================================

# Hold is repaired only here, on the extracted wires and the clock arrivals
# as routed and balanced above, and the new buffers are placed and routed
# with the rest.
# Repair also resizes cells, whose pins then differ from their wires, so
# every cell that is new or of a new size is routed again.
set before_hold [masters]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set added_for_hold 0
set resized_for_hold 0
dict for {name master} [masters] {
  if {![dict exists $before_hold $name]} {
    incr added_for_hold
  } elseif {[dict get $before_hold $name] eq $master} {
    continue
  } else {
    incr resized_for_hold
  }
  if {$name ni $changed} {
    lappend changed $name
  }
}
utl::info FLW 964 "$added_for_hold hold buffers added and $resized_for_hold cells resized on the routed layout"

# The repair leaves removal checks alone. An asynchronous reset pin short
# of the hold margin takes delay cells in front of it, next to it, one at a
# time; the reset port's path to the core reset synchronizer came out
# 0.7 ps short in shift mode at FF.
set removal_scenes {fast shift_fast slow shift_slow}
for {set round 0} {$round < 4} {incr round} {
  set short [lsort -unique [lmap path [find_timing_paths -path_group asynchronous -path_delay min \
    -scenes $removal_scenes -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]]
  if {![llength $short]} {
    break
  }
  foreach pin_name $short {
    set pin [get_pins $pin_name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name [regsub -all {[^A-Za-z0-9_]+} $pin_name _]_removal_$round
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    lappend changed [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  }
  utl::info FLW 988 "[llength $short] reset pins short of removal margin, a delay cell each"
}

# ============================================================================
# Placement and routing of what changed
# ============================================================================

proc locations {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# The clock tree's cells and the registers stay where they are routed, and
# the new cells are legalized around them. In a full strip a resized leaf
# was otherwise moved 60 um from its registers.
remove_fillers
set placed [locations]
source [file join [file dirname [info script]] strip_registers.tcl]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {$clock_cell || [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved $changed
dict for {name location} [locations] {
  if {(![dict exists $placed $name] || [dict get $placed $name] ne $location) && $name ni $changed} {
    lappend moved $name
  }
}

set nets {}
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
      lappend nets [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::info FLW 961 "[llength $moved] cells placed again, [llength $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) clock_eco_drc.rpt] -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Hold buffers beyond the margin
# ============================================================================

# The repair above pads some ends well past the margin, several buffers at
# a time, since it sees the new buffers' nets before they are routed. Once
# they are routed and extracted, each chain of single hold buffers in front
# of a functional pin is walked back from that pin and thinned while the
# worst path through the pin keeps the hold margin at both corners, in
# either mode.
# Removal only shortens paths, so setup gains, and the nets that join
# around a removed buffer are routed again.
proc chain_before {points pin} {
  set names [lmap point $points { lindex $point 0 }]
  set position [lsearch -exact $names $pin]
  if {$position < 3} {
    return {}
  }
  hold_chain [lrange $points 0 $position]
}

proc through_points {pin scene} {
  set paths [find_timing_paths -through $pin -path_delay min -scenes $scene]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  list [get_property $path slack] $points
}

proc hold_points {pin scene} {
  set result [through_points $pin $scene]
  if {![llength $result]} {
    set result [path_points $pin $scene min]
  }
  return $result
}

extract_both clock_eco_routed
global_route -start_incremental
remove_fillers

set chain_ends {}
set trimmed_nets {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || [string match hold* [[[lindex $loads 0] getInst] getName]]
      || [[[lindex $loads 0] getInst] isDoNotTouch]} {
    continue
  }
  set load [lindex $loads 0]
  set pin_name [get_full_name [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
  # Scan hops are timed in shift mode only
  if {[string match */SI $pin_name] || [string match */scan_in* $pin_name]} {
    continue
  }
  lappend chain_ends $pin_name
}

set thinned 0
set thinned_ends 0
# Each corner's worst path through the pin over both modes, since the
# paths between the two clocks are timed in shift mode only
proc worst_hold_points {pin scenes} {
  set worst {}
  foreach scene $scenes {
    set result [hold_points $pin $scene]
    if {[llength $result] && (![llength $worst] || [lindex $result 0] < [lindex $worst 0])} {
      set worst $result
    }
  }
  return $worst
}

foreach name $chain_ends {
  lassign [worst_hold_points [get_pins $name] {fast shift_fast}] fast_hold fast_points
  lassign [worst_hold_points [get_pins $name] {slow shift_slow}] slow_hold slow_points
  if {$fast_hold eq "" || $slow_hold eq ""} {
    continue
  }
  set slow_delays [dict create {*}[concat {*}[chain_before $slow_points $name]]]
  set fast_left $fast_hold
  set slow_left $slow_hold
  set count 0
  foreach link [chain_before $fast_points $name] {
    lassign $link buffer fast_delay
    if {![dict exists $slow_delays $buffer]} {
      break
    }
    set slow_delay [dict get $slow_delays $buffer]
    if {$fast_left - $fast_delay < $hold_margin || $slow_left - $slow_delay < $hold_margin} {
      break
    }
    set fast_left [expr {$fast_left - $fast_delay}]
    set slow_left [expr {$slow_left - $slow_delay}]
    lappend trimmed_nets [remove_hold_buffer $buffer]
    incr count
  }
  incr thinned $count
  if {$count} {
    incr thinned_ends
  }
}
utl::info FLW 965 "$thinned hold buffers taken out in front of $thinned_ends pins"

# The crossing registers of R0 stand later than the Barrett lanes' gated
# banks, which their quotient paths reach. The few of those paths that the
# balance leaves short are mended on their own cells, held in place.
set before_setup [masters]
repair_timing -setup -few_cells -skip_cell_moves -setup_margin 6
set resized {}
dict for {name master} [masters] {
  if {[dict exists $before_setup $name] && [dict get $before_setup $name] ne $master} {
    lappend resized $name
  }
}
utl::info FLW 986 "[llength $resized] cells resized for setup on the routed layout"
if {[llength $resized]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
      lappend nets [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
foreach name [lsort -unique $trimmed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $nets} {
    lappend nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 969 "[llength $nets] nets routed again around the removed hold buffers and the resized cells"

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) clock_eco_trim_drc.rpt] -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Result
# ============================================================================

extract_both clock_eco_after
find_partners
partner_targets
report_crossing_gaps "routed, after"
foreach corner {slow fast} {
  set arrivals [lmap pin $::tile_pins { tile_register_arrival $pin $corner }]
  utl::info FLW 962 [format "%s: tile registers from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

write_db [file join $::env(RESULTS_DIR) 5_route_eco.odb]
