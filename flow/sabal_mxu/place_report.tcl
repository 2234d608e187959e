# ============================================================================
# place_report.tcl : placed timing of the top at the slow corner
# ============================================================================

set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
set fields {slew cap input_pins fanout}

report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ============================================================================
# Crossings
# ============================================================================

# Worst slack into each tile (P1 to S0) and out of it (S11 to R0)
proc worst_slack {pins} {
  tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]
}

set summary [open $report a]
puts $summary [format "\n%-12s %14s %14s" tile broadcast_ps readout_ps]
foreach tile [lsort [lmap cell [get_cells u_tile_?_?] {get_full_name $cell}]] {
  set inputs [get_pins $tile/in_*]
  set outputs [get_pins $tile/out_data*]
  puts $summary [format "%-12s %14.1f %14.1f" $tile [worst_slack $inputs] [worst_slack $outputs]]
}
puts $summary ""
close $summary

# P1 to S0: the operand and control broadcast into every tile
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_tile_?_?] -filter "direction == input"] \
  -group_path_count 4 -fields $fields -digits 1 >> $report

# S11 to R0: the read data from every tile to the readout
report_checks -path_delay max -through [get_pins u_tile_?_?/out_data*] \
  -group_path_count 4 -fields $fields -digits 1 >> $report

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields $fields -digits 1 >> $report
