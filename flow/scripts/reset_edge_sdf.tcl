# ============================================================================
# reset_edge_sdf.tcl : routed top delays as SDF, reset arrival windows
# ============================================================================

source [file join [file dirname [info script]] top_clock.tcl]

set corner $::env(TIMING_CORNER)

# ============================================================================
# Design, libraries and parasitics
# ============================================================================

# The tile's timing view times each tile at its pins
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The simulation toggles the scan ports and sees the set arc of the reset
# synchronizers, so their arcs get delays instead of the zero that constant
# or untimed arcs are written with
unset_case_analysis [get_ports {scan_en scan_mode}]
set sta_preset_clear_arcs_enabled 1

# ============================================================================
# Delays
# ============================================================================

write_sdf -corner $corner -divider . -digits 1 -no_timestamp $::env(SDF_FILE)

# ============================================================================
# Reset arrival windows
# ============================================================================

# The simulation takes the late delay of every arc from the file, so the
# window is timed on late paths without the constraints' derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# For every register of a clock whose D input the clock's reset port
# reaches, the time of the port's fall against the rising edge at the clock
# port at which the fall reaches D as the edge reaches CLK. The window spans
# the whole reset tree of the domain. Setup and hold are left to the margin.
proc reset_offsets {port clock} {
  set offsets {}
  foreach register [all_registers -cells] {
    set data [get_pins -quiet -of_objects $register -filter "name == D"]
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {![llength $data] || ![llength $clock_pin]} {
      continue
    }
    if {$clock ni [lmap edge_clock [get_property $clock_pin clocks] {get_name $edge_clock}]} {
      continue
    }
    set path [find_timing_paths -fall_from [get_ports $port] -to $data -path_delay max]
    if {![llength $path]} {
      continue
    }
    lappend offsets [expr {[clock_arrival $clock_pin $::corner $clock] - [get_property [lindex $path 0] arrival]}]
  }
  return $offsets
}

set margin $::env(WINDOW_MARGIN_PS)
set step $::env(WINDOW_STEP_PS)
set groups {
  core rst_n     clk
  reg  reg_rst_n reg_clk
}

set report [open $::env(WINDOW_FILE) w]
puts $report "Reset fall against the clock edge at the ports, $corner corner, in ps\n"
puts $report [format "%-6s %-10s %-8s %9s %9s %9s %7s %7s" group port clock registers earliest latest from to]
foreach {group port clock} $groups {
  set offsets [reset_offsets $port $clock]
  if {![llength $offsets]} {
    puts $report [format "%-6s %-10s %-8s %9d   no register reached" $group $port $clock 0]
    continue
  }
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  set from [expr {$step * int(floor(($earliest - $margin) / $step))}]
  set to [expr {$step * int(ceil(($latest + $margin) / $step))}]
  puts $report [format "%-6s %-10s %-8s %9d %9.1f %9.1f %7d %7d" $group $port $clock [llength $offsets] \
    $earliest $latest $from $to]
}
close $report
