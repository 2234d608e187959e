# ============================================================================
# tile_post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean arrival at the registers, which the
# constraints find only once they know the tree stands
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)

# Hold repair keeps HOLD_SLACK_MARGIN on the tile's own paths, which flat
# timing at the top sees as the tile does alone. The registers behind the
# input ports keep 15 ps, since at the top their paths start on the top's
# own registers and wires. The difference is added to the constraints' own
# 8 ps of hold uncertainty at those registers' clock pins. It stays in the
# flow's constraints and never reaches sign-off or the timing views.
set boundary_margin 15
set hold_uncertainty 8
set boundary_inputs [get_ports -filter "direction == input" {rst_n scan_in* in_*}]
set boundary_registers [get_fanout -from $boundary_inputs -endpoints_only -only_cells]
set boundary_clock_pins {}
foreach register $boundary_registers {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $pin]} {
    lappend boundary_clock_pins $pin
  }
}
utl::info FLW 968 "[llength $boundary_clock_pins] registers behind the input ports keep $boundary_margin ps of hold"
set_clock_uncertainty -hold [expr {$hold_uncertainty + $boundary_margin - $::env(HOLD_SLACK_MARGIN)}] $boundary_clock_pins

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
