# ============================================================================
# tile_timing.tcl : placed timing, cell counts and flavours of the tile
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORT_FILE)
set block [ord::get_db_block]

# ============================================================================
# Cells
# ============================================================================

# Taps and fill are physical only and are not counted as cells
set cells 0
set slvt_cells 0
set scan_flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / ($dbu * $dbu)}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $report_file w]
puts $summary [format "%-16s %d" placed_cells $cells]
puts $summary [format "%-16s %d" scan_flops $scan_flops]
puts $summary [format "%-16s %d" slvt_cells $slvt_cells]
puts $summary [format "%-16s %.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-16s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-16s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-16s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $summary ""
close $summary

# ============================================================================
# Paths
# ============================================================================

sta::redirect_file_append_begin $report_file
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 2 -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
