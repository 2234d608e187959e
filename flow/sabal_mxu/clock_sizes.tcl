# ============================================================================
# clock_sizes.tcl : clock sizes on the routed top
# ============================================================================

# The clock tree stage balances the tiles and the crossing registers on
# placement parasitics. Routing then moves the arrivals by a few ps, more
# on some branches than on others. This step reads the routed layout's
# extracted wires at both corners and sizes the H-tree's leaf buffers and
# the register tree's crossing leaves again, and routes the clock cells
# that changed. Hold is repaired in a session of its own (clock_eco.tcl) on
# wires extracted afresh, since the constraints pick the register from which
# the port budgets count when they are read, and a resized leaf moved that
# register and left the operand inputs 5 ps short of hold (run r30).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::routed_step clock_sizes
source [file join [file dirname [info script]] routed_setup.tcl]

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

# The Barrett lanes' banks are balanced against the register tree on
# average, but R0, which feeds R1, stands later with the crossing
# registers, and one lane's R1 bank came out 85 ps before it at SS (its
# quotient estimate -8.9 ps). A gate whose bank is short of setup takes
# delay cells while the paths that its bank launches keep more slack than
# those that it captures.
set skew_goal 10.0
proc bank_cells {gate} {
  lmap pin [net_sinks [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]] {
    get_cells -of_objects [get_pins $pin]
  }
}

proc bank_slacks {cells} {
  set into [lindex [find_timing_paths -to $cells -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set from [lindex [find_timing_paths -from $cells -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  list [get_property $into slack] [get_property $from slack]
}

foreach gate [tree_gates clk_gates_net] {
  set cells [bank_cells $gate]
  lassign [bank_slacks $cells] into from
  set count 0
  while {$count < 8 && $into < $skew_goal && $from > $into} {
    set name [add_delay $gate [regsub -all {[^A-Za-z0-9_]+} $gate _]_skew_$count]
    lassign [bank_slacks $cells] next_into next_from
    if {min($next_into, $next_from) <= min($into, $from)} {
      remove_delay $gate $name
      break
    }
    set into $next_into
    set from $next_from
    incr count
  }
  if {$count} {
    utl::info FLW 987 [format "%d delay cells ahead of %s: setup into its bank %.1f ps, out of it %.1f ps" \
      $count $gate $into $from]
  }
}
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


# The nets of the new and resized cells are routed here, so that the hold
# step reads every wire extracted
set nets {}
foreach name $changed {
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
utl::info FLW 966 "[llength $nets] nets of the clock cells routed again"
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) clock_sizes_drc.rpt] -verbose 0
check_placement

write_db [file join $::env(RESULTS_DIR) 5_route_sized.odb]
