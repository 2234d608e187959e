# ============================================================================
# flat_timing.tcl : both levels flat, each tile with its parasitics
# ============================================================================

set corner $::env(TIMING_CORNER)
set tile_dir $::env(TILE_FINAL_DIR)
set tile_spef [file join $tile_dir [dict get {slow mxu_tile_SS.spef fast mxu_tile_FF.spef} $corner]]
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)

# ============================================================================
# Netlists, libraries and parasitics
# ============================================================================

# The tile's own timing views are left out, so that its netlist stands in
# every copy
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![string match *mxu_tile* [file tail $library]]} {
    read_liberty -corner $corner $library
  }
}
read_verilog [file join $tile_dir mxu_tile.v]
read_verilog $::env(TOP_NETLIST)
link_design sabal_mxu

read_spef $::env(TOP_SPEF)
foreach tile [get_cells u_tile_*] {
  read_spef -path [get_name $tile] $tile_spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ============================================================================
# Slack and crossing skew
# ============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of sabal_mxu and its 16 tiles at the $corner corner, [file tail $::env(SDC_FILE)]\n"
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts $report [format "%-30s %10.1f" setup_wns_ps $setup_wns]
puts $report [format "%-30s %10.1f" hold_wns_ps $hold_wns]

# Clock arrival at the launching and the capturing register of a path,
# each counted from its own clock edge
proc clock_arrivals {path_text} {
  set edges {}
  set pins {}
  foreach line [split $path_text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock clk \(rise edge\)} $line -> delay time]} {
      lappend edges $time
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+\S+/CLK \(} $line -> delay time]} {
      lappend pins $time
    }
  }
  if {[llength $edges] != 2 || [llength $pins] != 2} {
    return {}
  }
  list [expr {[lindex $pins 0] - [lindex $edges 0]}] [expr {[lindex $pins 1] - [lindex $edges 1]}]
}

# Slack is read with the 5% derates of the constraints. The skew budget is
# a difference of clock arrivals, so it is read again with the derates off.
proc crossing_report {pins delay} {
  with_output_to_variable text {
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1
  }
  if {[info exists ::env(FLAT_DEBUG)]} {
    puts $text
  }
  return $text
}

set crossings [list broadcast [get_pins u_tile_*/in_*] readout [get_pins u_tile_*/out_data*]]
set slacks {}
foreach {name pins} $crossings {
  foreach {delay kind} {max setup min hold} {
    set slack "n/a"
    regexp {(-?[0-9.]+)\s+slack} [crossing_report $pins $delay] -> slack
    dict set slacks $name $kind $slack
  }
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0

set failures 0
foreach {name pins} $crossings {
  foreach {delay kind} {max setup min hold} {
    set slack [dict get $slacks $name $kind]
    set arrivals [clock_arrivals [crossing_report $pins $delay]]
    if {[llength $arrivals] != 2 || $slack eq "n/a"} {
      puts $report "$name $kind: the path report could not be read"
      incr failures
      continue
    }
    set skew [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    puts $report [format "%-30s %10.1f   skew %6.1f ps" "${name}_${kind}_slack_ps" $slack $skew]
    if {$slack < 0 || abs($skew) > $skew_limit} {
      incr failures
    }
  }
}

puts $report ""
puts $report [expr {$failures ? "FLAT-TIMING FAIL: $failures of 4 crossing checks" : "FLAT-TIMING PASS"}]
close $report

if {$failures || $setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT-TIMING FAIL, see $::env(REPORT_FILE)"
  exit 1
}
puts "FLAT-TIMING PASS, see $::env(REPORT_FILE)"
