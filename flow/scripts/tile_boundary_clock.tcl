# ============================================================================
# tile_boundary_clock.tcl : clock arrival of the tile's boundary registers
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Midway between the early and late arrival of the rising clock edge
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 971 "No rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clocks {cells} {
  get_pins -of_objects $cells -filter "name == CLK"
}

# ============================================================================
# Reference and boundary groups
# ============================================================================

# The timing view's insertion delay lies midway between the earliest and
# the latest register, so the offsets count from that midpoint
set registers [get_cells -hierarchical -filter "is_sequential == true && ref_name !~ ICG*"]
set all [lsort -real [lmap pin [register_clocks $registers] { arrival $pin }]]
set midpoint [expr {([lindex $all 0] + [lindex $all end]) / 2}]

set inputs [get_ports -filter "direction == input" {in_*}]
set capture [get_fanout -from $inputs -endpoints_only -only_cells]
set reset [get_fanout -from [get_ports rst_n] -endpoints_only -only_cells]
set launch [get_fanin -to [get_ports out_data*] -startpoints_only -only_cells]

set report [open $::env(REPORT_FILE) w]
puts $report "# Clock arrival of the tile's boundary registers against the midpoint of all its"
puts $report "# registers, which the timing view takes as its insertion delay, in ps"
puts $report [format "%-16s %8.1f" registers_midpoint $midpoint]
puts $report [format "%-16s %8.1f" input_offset [expr {[average [lmap pin [register_clocks $capture] { arrival $pin }]] - $midpoint}]]
puts $report [format "%-16s %8.1f" reset_offset [expr {[average [lmap pin [register_clocks $reset] { arrival $pin }]] - $midpoint}]]
puts $report [format "%-16s %8.1f" output_offset [expr {[average [lmap pin [register_clocks $launch] { arrival $pin }]] - $midpoint}]]

# Earliest and latest register behind each port, since the top holds every
# pair of registers across the boundary to the skew budget
proc port_range {report port cells} {
  set offsets [lsort -real [lmap pin [register_clocks $cells] { expr {[arrival $pin] - $::midpoint} }]]
  if {![llength $offsets]} {
    utl::error FLW 972 "No register behind the port [get_full_name $port]"
  }
  puts $report [format "port %-16s %8.1f %8.1f" [get_full_name $port] [lindex $offsets 0] [lindex $offsets end]]
}

foreach port [concat [get_ports in_*] [get_ports rst_n]] {
  port_range $report $port [get_fanout -from $port -endpoints_only -only_cells]
}
foreach port [get_ports out_data*] {
  port_range $report $port [get_fanin -to $port -startpoints_only -only_cells]
}
close $report
