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

# P1 to S0: the operand and control broadcast into every tile
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"] \
  -group_path_count 4 -fields $fields -digits 1 >> $report

# S11 to R0: the read data from every tile to the readout
report_checks -path_delay max -through [get_pins u_tile_*/out_data*] \
  -group_path_count 4 -fields $fields -digits 1 >> $report

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields $fields -digits 1 >> $report
