# ============================================================================
# clock_eco.tcl : clock sizes, hold repair and port hold buffers on the routed top
# ============================================================================

# The clock tree stage balances the tiles and the crossing registers on
# placement parasitics. Routing then moves the arrivals by a few ps, more
# on some branches than on others. This stage reads the routed layout's
# extracted wires at both corners, sizes the H-tree's leaf buffers and the
# register tree's crossing leaves again, takes out the port inputs' hold
# buffers that hold does not need, and routes the nets that changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] .. scripts top_clock.tcl]

set ::tile_views [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.lib \
                              fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.lib]
set ::tile_clock_files [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.clock.txt \
                                    fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.clock.txt]
set ::tile_pins [get_pins u_tile_?_?/clk]
set ::clock_tree_built 1
set block [ord::get_db_block]

# Extracted once and read for each corner, since a SPEF read once serves
# only the first
proc extract_both {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_both clock_eco_before

# ============================================================================
# Sizes
# ============================================================================

proc masters {} {
  set sizes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  return $sizes
}

# The incremental router follows every change from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set before [masters]
set ::clock_sizes_in_place 1
size_tile_leaves
find_partners
partner_targets
report_crossing_gaps "routed, before"
size_crossing_leaves extracted
report_crossing_gaps "routed, sized and padded on the old wires"
set after [masters]

set changed {}
dict for {name master} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed $name
  }
}
utl::info FLW 960 "[llength $changed] clock buffers new or of a new size"

# These are legalized first, with every other cell held, while the space
# beside their targets is still free
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Hold buffers on the port inputs
# ============================================================================

# Hold repair before routing pads the operand and command inputs to their P0
# registers on estimated wires, and after the global route it pads them
# again. The extracted layout shows more delay there than hold needs, which
# the input budget pays for at the slow corner. Walking back from each such
# register that is short of the setup goal, the hold buffers of its own
# input chain are taken out while both corners keep the hold margin. The
# delay of a buffer counts up to the next pin, so the estimate errs on the
# side of hold.
set hold_margin 15.0
set setup_goal 60.0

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

set port_inputs [get_ports -filter "direction == input" {opa_data* opb_data* cmd_*}]
set port_ends [lsort -unique [lmap end [find_timing_paths -from $port_inputs -path_delay max -scenes slow \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_goal] {
  get_full_name [get_property $end endpoint]
}]]
set trimmed {}
set trimmed_nets {}
set trimmed_ends 0
foreach name $port_ends {
  set pin [get_pins $name]
  lassign [path_points $pin slow max] setup
  if {$setup eq "" || $setup >= $setup_goal} {
    continue
  }
  lassign [path_points $pin fast min] fast_hold fast_points
  lassign [path_points $pin slow min] slow_hold slow_points
  set fast_chain [hold_chain $fast_points]
  set slow_delays [dict create {*}[concat {*}[hold_chain $slow_points]]]
  set fast_left $fast_hold
  set slow_left $slow_hold
  set gain 0.0
  set count 0
  foreach link $fast_chain {
    lassign $link name fast_delay
    if {![dict exists $slow_delays $name]} {
      break
    }
    set slow_delay [dict get $slow_delays $name]
    if {$fast_left - $fast_delay < $hold_margin || $slow_left - $slow_delay < $hold_margin
        || $setup + $gain >= $setup_goal} {
      break
    }
    set fast_left [expr {$fast_left - $fast_delay}]
    set slow_left [expr {$slow_left - $slow_delay}]
    set gain [expr {$gain + $slow_delay}]
    lappend trimmed $name
    lappend trimmed_nets [remove_hold_buffer $name]
    incr count
  }
  if {$count} {
    incr trimmed_ends
  }
}
utl::info FLW 963 "[llength $trimmed] hold buffers taken out of $trimmed_ends port input paths"

# ============================================================================
# Hold repair on the new clock arrivals
# ============================================================================

# The leaf sizes move clock arrivals by a few ps after the last hold repair,
# and at 800 ps a few scan inputs beside a later leaf came out 2 to 3 ps
# short at FF. Hold is repaired again on the extracted wires, and the new
# buffers are placed and routed with the rest.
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
# A chain that lost two buffers keeps only the net ahead of the second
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
utl::info FLW 961 "[llength $moved] cells placed again, [llength $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) clock_eco_drc.rpt] -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Result
# ============================================================================

extract_both clock_eco_after
report_crossing_gaps "routed, after"
foreach corner {slow fast} {
  set arrivals [lmap pin $::tile_pins { tile_register_arrival $pin $corner }]
  utl::info FLW 962 [format "%s: tile registers from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

write_db [file join $::env(RESULTS_DIR) 5_route_eco.odb]
