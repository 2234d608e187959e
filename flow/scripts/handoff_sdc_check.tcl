# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints against netlist and parasitics
# ============================================================================

set sdc $::env(SDC_FILE)
set failures {}

# ============================================================================
# Netlist, libraries and parasitics
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

# ============================================================================
# Text
# ============================================================================

# A hand-off file stands alone, so it may source nothing and call no helper
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*(source|include)\s|mean_arrival|clock_tree_built|\{\*\}} $line]} {
    lappend failures "line $number is not plain SDC: [string trim $line]"
  }
}

# ============================================================================
# Objects
# ============================================================================

# Runs a command with its messages caught, and returns its status, result
# and messages
proc run_caught {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  list $status $result $messages
}

# Every message while the file is read counts, since a query that matches
# nothing is only a warning
lassign [run_caught [list read_sdc $sdc]] status result messages
if {$status} {
  lappend failures "read_sdc stopped: $result"
}
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    lappend failures "while reading: [string trim $line]"
  }
}

set clocks [llength [all_clocks]]
if {!$clocks} {
  lappend failures "no clock is defined"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Findings of check_setup as {headline {names}}
proc setup_findings {flags} {
  lassign [run_caught [list check_setup -verbose {*}$flags]] status result text
  if {$status} {
    return [list [list "check_setup stopped: $result" {}]]
  }
  set findings {}
  foreach line [split $text \n] {
    if {[regexp {^\S} $line]} {
      lappend findings [list [string trim $line] {}]
    } elseif {[string trim $line] ne "" && [llength $findings]} {
      lset findings end 1 [concat [lindex $findings end 1] [list [string trim $line]]]
    }
  }
  return $findings
}

foreach finding [setup_findings {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}] {
  lappend failures "setup: [lindex $finding 0]"
}

# A port without a delay passes only where an exception bounds its paths,
# as the asynchronous resets have
set bounded {}
foreach {flag side} {-no_input_delay -from -no_output_delay -to} {
  foreach finding [setup_findings $flag] {
    lassign $finding headline names
    set loose {}
    foreach name $names {
      set port [get_ports -quiet $name]
      if {[llength $port] && [llength [find_timing_paths $side $port -path_delay max]]} {
        lappend bounded $name
      } else {
        lappend loose $name
      }
    }
    if {[llength $loose] || ![llength $names]} {
      set shown [lrange $loose 0 4]
      if {[llength $loose] > 5} {
        lappend shown "and [expr {[llength $loose] - 5}] more"
      }
      lappend failures "setup: $headline [llength $loose] of them unbounded: [join $shown {, }]"
    }
  }
}

set endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]

# ============================================================================
# Verdict
# ============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "Hand-off constraints $sdc"
puts $report "read on $::env(NETLIST_FILE), $::env(SPEF_FILE) and [llength $::env(LIB_FILES)] libraries\n"
puts $report [format "%-28s %d" clocks $clocks]
puts $report [format "%-28s %d" timed_endpoints $endpoints]
puts $report [format "%-28s %s" bounded_without_delay [expr {[llength $bounded] ? [join $bounded] : "none"}]]
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "SDC-CHECK FAIL: [llength $failures] findings" : "SDC-CHECK PASS"}]
set verdict "$verdict, [file tail $sdc] on [file tail $::env(NETLIST_FILE)]"
puts $report $verdict
close $report

foreach failure $failures {
  puts "FAIL $failure"
}
puts $verdict
if {[llength $failures]} {
  exit 1
}
