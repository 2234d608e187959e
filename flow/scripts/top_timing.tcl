# ============================================================================
# top_timing.tcl : routed top timing at one corner, extracted
# ============================================================================

source [file join [file dirname [info script]] top_clock.tcl]

set corner $::env(TIMING_CORNER)
set view [dict get {slow mxu_tile_SS.lib fast mxu_tile_FF.lib} $corner]

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Parasitics come first, since the port budgets in the constraints are
# measured on the clock tree as it is loaded
set spef [file rootname $::env(REPORT_FILE)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT_FILE) w]

# ============================================================================
# Slack
# ============================================================================

puts $report "Timing of sabal_mxu at the $corner corner, extracted wires, [file tail $::env(SDC_FILE)]\n"
puts $report [format "%-28s %10.1f" setup_wns_ps [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $report [format "%-28s %10.1f" hold_wns_ps [sta::worst_slack -min]]
puts $report [format "%-28s %10.1f" hold_tns_ps [sta::total_negative_slack -min]]

# ============================================================================
# Clock
# ============================================================================

set tile_pins [get_pins u_tile_?_?/clk]
set tile_arrivals [lmap pin $tile_pins { clock_arrival $pin $corner }]
set tile_slew [tcl::mathfunc::max {*}[lmap pin $tile_pins { get_property $pin slew_max }]]
set insertion [tile_insertion [file join $::env(TILE_FINAL_DIR) $view] $tile_slew]
set tile_registers [expr {[average $tile_arrivals] + $insertion}]
set mean [mean_clock_arrival clk]

set crossings [crossing_clock_pins]
set launch_pins  [dict get $crossings launch]
set capture_pins [dict get $crossings capture]
set launch  [average [lmap pin $launch_pins { clock_arrival $pin $corner }]]
set capture [average [lmap pin $capture_pins { clock_arrival $pin $corner }]]

puts $report ""
puts $report [format "%-28s %10.1f" clk_mean_arrival_ps $mean]
puts $report [format "%-28s %10.1f" tile_pin_arrival_min_ps [tcl::mathfunc::min {*}$tile_arrivals]]
puts $report [format "%-28s %10.1f" tile_pin_arrival_max_ps [tcl::mathfunc::max {*}$tile_arrivals]]
puts $report [format "%-28s %10.1f" tile_pin_slew_ps $tile_slew]
puts $report [format "%-28s %10.1f" tile_insertion_ps $insertion]
puts $report [format "%-28s %10.1f" tile_register_arrival_ps $tile_registers]
puts $report [format "%-28s %10.1f" p1_arrival_ps $launch]
puts $report [format "%-28s %10.1f" r0_arrival_ps $capture]
puts $report [format "%-28s %10.1f" p1_to_s0_skew_ps [expr {$tile_registers - $launch}]]
puts $report [format "%-28s %10.1f" s11_to_r0_skew_ps [expr {$capture - $tile_registers}]]

# Registers on port paths against their clock's mean arrival
set port_registers [concat \
  [clock_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]] \
  [clock_pins [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
set means [dict create clk $mean]
set worst {}
foreach pin $port_registers {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set offset [expr {[clock_arrival $pin $corner $clock] - [dict get $means $clock]}]
  lappend worst [list [expr {abs($offset)}] $offset $clock [get_full_name $pin]]
}
set worst [lsort -real -decreasing -index 0 $worst]
puts $report [format "%-28s %10d" port_registers [llength $worst]]
puts $report [format "%-28s %10.1f" port_register_offset_ps [lindex $worst 0 1]]
puts $report "\nPort registers furthest from their clock's mean arrival"
foreach entry [lrange $worst 0 4] {
  lassign $entry size offset clock name
  puts $report [format "  %8.1f ps  %-8s %s" $offset $clock $name]
}

# ============================================================================
# Crossings by tile
# ============================================================================

proc worst_slack {pins side} {
  tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_$side }]
}

# Skew into a tile is its own registers' arrival less the mean P1 arrival,
# and out of it the mean R0 arrival less its own registers' arrival
puts $report "\nCrossings by tile: clock pin, skew and worst slack into the tile (P1 to S0) and out of it\
  (S11 to R0), in ps"
puts $report [format "  %-12s %8s %8s %8s %8s %8s %8s %8s" \
  tile pin in_skew in_setup in_hold out_skew out_setup out_hold]
foreach pin $tile_pins arrival $tile_arrivals {
  set tile [get_name [get_cells -of_objects $pin]]
  set inputs [get_pins [list $tile/in_* $tile/rst_n]]
  set outputs [get_pins $tile/out_data*]
  set own [expr {$arrival + $insertion}]
  puts $report [format "  %-12s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $tile $arrival \
    [expr {$own - $launch}] [worst_slack $inputs max] [worst_slack $inputs min] \
    [expr {$capture - $own}] [worst_slack $outputs max] [worst_slack $outputs min]]
}
close $report

# ============================================================================
# Limits and paths
# ============================================================================

sta::redirect_file_append_begin $::env(REPORT_FILE)
puts "\nSlew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# ============================================================================
# Scan shift
# ============================================================================

# Shift in a mode of its own, as sign-off times it, after the rest
# A scene defined after read_spef gets its parasitics only by name
read_spef -name extracted $spef
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted

sta::redirect_file_append_begin $::env(REPORT_FILE)
puts "\nScan shift, worst setup and hold ends ([file tail $::env(SHIFT_SDC_FILE)])"
report_checks -path_delay max -scenes shift -group_path_count 3 -format end
report_checks -path_delay min -scenes shift -group_path_count 3 -format end
sta::redirect_file_end
