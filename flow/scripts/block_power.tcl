# ============================================================================
# block_power.tcl : whole-block power from a window of simulated activity
# ============================================================================

# ============================================================================
# Netlists, libraries and parasitics
# ============================================================================

foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sabal_mxu

read_spef $::env(TOP_SPEF)
set tiles [get_cells u_tile_*]
foreach tile $tiles {
  read_spef -path [get_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

# Every leaf pin with a net must take its activity from the simulation,
# or from the clock where it is on the clock tree ahead of the gates
set pins 0
set annotated 0
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif clock}} {
      incr annotated
    } elseif {[llength $missing] < 20} {
      lappend missing [get_full_name $pin]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "Power of sabal_mxu with its [llength $tiles] tiles, [file tail $::env(ACTIVITY_FILE)]\n"
puts $report [format "%-24s %12d" pins $pins]
puts $report [format "%-24s %12d" pins_annotated $annotated]

# Groups of the whole block, then the top's own cells and one tile
with_output_to_variable text {
  report_power -digits 6
}
puts $report "\n$text"

set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
set tile_mw {}
foreach tile $tiles {
  set tile_power 0.0
  foreach instance [get_cells [get_name $tile]/*] {
    set tile_power [expr {$tile_power + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  }
  lappend tile_mw [expr {$tile_power * 1e3}]
}
set tiles_mw [tcl::mathop::+ {*}$tile_mw]

puts $report [format "%-24s %12.3f" power_mw $total_mw]
puts $report [format "%-24s %12.3f" tiles_mw $tiles_mw]
puts $report [format "%-24s %12.3f" top_mw [expr {$total_mw - $tiles_mw}]]
puts $report [format "%-24s %12.3f" tile_min_mw [tcl::mathfunc::min {*}$tile_mw]]
puts $report [format "%-24s %12.3f" tile_max_mw [tcl::mathfunc::max {*}$tile_mw]]
foreach pin $missing {
  puts $report "not annotated: $pin"
}
close $report
