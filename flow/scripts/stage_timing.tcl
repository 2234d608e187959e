# ============================================================================
# stage_timing.tcl : worst setup path of each pipeline stage
# ============================================================================

set corner slow
set report_file $::env(REPORT_FILE)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : ""}]

# ============================================================================
# Design and parasitics
# ============================================================================

# Three ways in: a placed database with estimated wires, a routed one with
# its extracted wires, or both levels flat with each tile's own wires
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}

if {[info exists ::env(FLAT_TILE_DIR)]} {
  read_verilog [file join $::env(FLAT_TILE_DIR) mxu_tile.v]
  read_verilog $::env(TOP_NETLIST)
  link_design sabal_mxu
  read_spef $::env(SPEF_FILE)
  foreach tile [get_cells u_tile_*] {
    read_spef -path [get_name $tile] [file join $::env(FLAT_TILE_DIR) mxu_tile_SS.spef]
  }
  set parasitics "flat, extracted"
  set ::clock_tree_built 1
} elseif {[info exists ::env(SPEF_FILE)]} {
  read_db $::env(DB_FILE)
  read_spef $::env(SPEF_FILE)
  set parasitics extracted
  set ::clock_tree_built 1
} else {
  read_db $::env(DB_FILE)
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
    set parasitics "placement estimate, clock tree built"
  }
}
read_sdc $::env(SDC_FILE)

# ============================================================================
# Stages
# ============================================================================

# Each stage is {name launch capture ?clocks?}: glob patterns on the start
# and end pin of a path, and optionally its launching and capturing clock.
# A path belongs to the first stage that matches it.
source $::env(STAGES_FILE)

proc stage_of {start end clocks} {
  foreach stage $::stages {
    lassign $stage name launch capture stage_clocks
    if {[string match $launch $start] && [string match $capture $end]
        && ($stage_clocks eq "" || $stage_clocks eq $clocks)} {
      return $name
    }
  }
  return other
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Delay from the launching register's output, or the input port, to the
# capturing pin. The router's timer at times cannot give a point's arrival
# on a path found among many, so the path is then found again on its own.
proc path_delay {path_end} {
  set first [lindex [get_property $path_end points] 0]
  if {![catch {get_property $first arrival} launch]} {
    return [expr {[get_property $path_end arrival] - $launch}]
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set again [lindex [find_timing_paths -path_delay max -through $start -to $end] 0]
  expr {[get_property $again arrival] - [get_property [lindex [get_property $again points] 0] arrival]}
}

# ============================================================================
# Worst paths to every endpoint
# ============================================================================

# A few paths an endpoint, from different starts, so that a reset path that
# is worse than an endpoint's data path does not hide it from its stage.
# Each stage counts the endpoints that its paths reach.
set paths_per_endpoint [expr {[info exists ::env(PATHS_PER_ENDPOINT)] ? $::env(PATHS_PER_ENDPOINT) : 4}]
set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 \
  -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint -slack_max 1e30 -sort_by_slack]

set worst [dict create]
set counts [dict create]
set under [dict create]
set seen [dict create]
set endpoints [dict create]
set listed {}
set failing 0
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clocks [list [clock_name [get_property $path_end startpoint_clock]] \
                   [clock_name [get_property $path_end endpoint_clock]]]
  set slack [get_property $path_end slack]
  set name [stage_of $start $end $clocks]
  if {![dict exists $endpoints $end]} {
    dict set endpoints $end 1
    if {$slack < 0} {
      incr failing
    }
  }
  if {[dict exists $seen $name $end]} {
    continue
  }
  dict set seen $name $end 1
  dict incr counts $name
  if {![dict exists $worst $name]} {
    dict set worst $name [list $slack [path_delay $path_end] $start $end]
  }
  if {$slack_limit ne "" && $slack < $slack_limit} {
    dict incr under $name
    lappend listed [list $name $slack [path_delay $path_end] $start $end]
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open $report_file w]
puts $report "Worst setup path of each stage, $corner corner, $parasitics, [file tail $::env(SDC_FILE)]\n"
puts $report [format "%-16s %10.1f" setup_wns_ps [sta::worst_slack -max]]
puts $report [format "%-16s %10.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $report [format "%-16s %10d" endpoints [dict size $endpoints]]
puts $report [format "%-16s %10d" failing $failing]

puts $report ""
puts $report [format "%-34s %9s %6s %9s %9s   %s" stage endpoints under path_ps slack_ps "start -> end"]
set names {}
foreach stage $::stages {
  if {[lindex $stage 0] ni $names} {
    lappend names [lindex $stage 0]
  }
}
foreach name [concat $names other] {
  if {![dict exists $worst $name]} {
    continue
  }
  lassign [dict get $worst $name] slack delay start end
  set count_under [expr {[dict exists $under $name] ? [dict get $under $name] : 0}]
  puts $report [format "%-34s %9d %6s %9.1f %9.1f   %s -> %s" $name [dict get $counts $name] \
    [expr {$slack_limit eq "" ? "-" : $count_under}] $delay $slack $start $end]
}

if {$slack_limit ne ""} {
  puts $report "\nWorst path of each stage to each endpoint, where under $slack_limit ps of slack"
  puts $report [format "%-34s %9s %9s   %s" stage path_ps slack_ps "start -> end"]
  foreach entry $listed {
    lassign $entry name slack delay start end
    puts $report [format "%-34s %9.1f %9.1f   %s -> %s" $name $delay $slack $start $end]
  }
}
close $report
