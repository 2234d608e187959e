# ============================================================================
# flat_timing.tcl : both levels flat, each tile with its parasitics
# ============================================================================

source [file join [file dirname [info script]] top_clock.tcl]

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

# The reader warns once a tile that it sums two entries for one net. The top
# wires each tile's scan_out[1] straight back to its own scan_in[0], so both
# port wires of the tile land on that net with the top's wire between them,
# and the sum is the net's whole wire.
read_spef $::env(TOP_SPEF)
foreach tile [get_cells u_tile_*] {
  read_spef -path [get_name $tile] $tile_spef
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_FILE)

# ============================================================================
# Slack and crossing skew
# ============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of sabal_mxu and its 16 tiles at the $corner corner, [file tail $::env(FLAT_SDC_FILE)]\n"
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts $report [format "%-30s %10.1f" setup_wns_ps $setup_wns]
puts $report [format "%-30s %10.1f" hold_wns_ps $hold_wns]

# Worst end of each check, to tell a tile's own paths from the top's
foreach {kind delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts $report [format "%-30s %10.1f   %s" worst_${kind}_end [expr {[get_property $worst slack]}] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# Clock pins of the launching and the capturing register of a path
proc path_clock_pins {path_text} {
  set pins {}
  foreach line [split $path_text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+\S\s+(\S+/CLK) \(} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 2} {
    return {}
  }
  return $pins
}

# Early and late arrival of the rising clock edge at a register's clock pin
proc early_late {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

proc crossing_report {pins delay} {
  with_output_to_variable text {
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1
  }
  if {[info exists ::env(FLAT_DEBUG)]} {
    puts $text
  }
  return $text
}

# The worst path of each crossing and check, with the constraints' 5%
# derates, gives the slack and the pair of registers
set crossings [list broadcast [get_pins u_tile_*/in_*] readout [get_pins u_tile_*/out_data*]]
set worst {}
foreach {name pins} $crossings {
  foreach {delay kind} {max setup min hold} {
    set text [crossing_report $pins $delay]
    set slack "n/a"
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    dict set worst $name $kind [list $slack [path_clock_pins $text]]
  }
}

# The pair's skew is the difference of the two registers' clock arrivals,
# each midway between early and late, as sign-off counts a register's clock
# arrival, read with the derates off. The path's own figure, late capture
# against early launch for hold and the reverse for setup, adds the early
# to late spread that the libraries' capacitance ranges give; it is
# reported beside it and not judged.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set failures 0
puts $report [format "%-30s %10s   %11s %11s   %s" check slack_ps skew_ps path_ps "launch -> capture"]
foreach {name pins} $crossings {
  foreach {delay kind} {max setup min hold} {
    lassign [dict get $worst $name $kind] slack pair
    set launch [expr {[llength $pair] ? [early_late [lindex $pair 0]] : {}}]
    set capture [expr {[llength $pair] ? [early_late [lindex $pair 1]] : {}}]
    if {$slack eq "n/a" || ![llength $launch] || ![llength $capture]} {
      puts $report "${name}_$kind: the path report could not be read"
      incr failures
      continue
    }
    lassign $launch launch_early launch_late
    lassign $capture capture_early capture_late
    set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    if {$kind eq "hold"} {
      set path [expr {$capture_late - $launch_early}]
    } else {
      set path [expr {$capture_early - $launch_late}]
    }
    set verdict ""
    if {$slack < 0 || abs($skew) > $skew_limit} {
      incr failures
      set verdict "   FAIL"
    }
    puts $report [format "%-30s %10.1f   %11.1f %11.1f   %s -> %s%s" "${name}_$kind" $slack $skew $path \
      [lindex $pair 0] [lindex $pair 1] $verdict]
  }
}

# ============================================================================
# Every crossing pair
# ============================================================================

# Beyond the worst paths, every pair of a P1 register and a tile register
# that it reaches by a data input, and of a tile register and an R0
# register that it reaches, is held to the same budget, on the same midway
# arrivals with the derates off
set ::arrivals [dict create]
proc midway {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set times [early_late $name]
    dict set ::arrivals $name [expr {[llength $times] ? ([lindex $times 0] + [lindex $times 1]) / 2.0 : ""}]
  }
  dict get $::arrivals $name
}

# Clock pin of the tile register whose pin is given, if the pin is a tile
# register's data input (broadcast) or clock or output pin (readout)
proc tile_register_clock {pin pins} {
  set name [get_full_name $pin]
  if {![string match u_tile_* $name] || [file tail $name] ni $pins} {
    return {}
  }
  get_pins -quiet [file dirname $name]/CLK
}

set crossing_pins [crossing_clock_pins]
set pair_skews [dict create broadcast {} readout {}]
set unread 0
foreach launch [dict get $crossing_pins launch] {
  set outputs [get_pins -of_objects [get_cells -of_objects $launch] -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set capture [tile_register_clock $end D]
    if {[llength $capture]} {
      if {[midway $capture] eq "" || [midway $launch] eq ""} {
        incr unread
        continue
      }
      dict lappend pair_skews broadcast [list [expr {[midway $capture] - [midway $launch]}] \
        [get_full_name $launch] [get_full_name $capture]]
    }
  }
}
foreach capture [dict get $crossing_pins capture] {
  set data [get_pins -of_objects [get_cells -of_objects $capture] -filter "name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set launch [tile_register_clock $start {CLK QN Q}]
    if {[llength $launch]} {
      if {[midway $capture] eq "" || [midway $launch] eq ""} {
        incr unread
        continue
      }
      dict lappend pair_skews readout [list [expr {[midway $capture] - [midway $launch]}] \
        [get_full_name $launch] [get_full_name $capture]]
    }
  }
}

puts $report ""
foreach name {broadcast readout} {
  set skews [lsort -real -index 0 [dict get $pair_skews $name]]
  if {![llength $skews]} {
    puts $report "${name}_pairs: no pair was found   FAIL"
    incr failures
    continue
  }
  lassign [lindex $skews 0] low low_launch low_capture
  lassign [lindex $skews end] high high_launch high_capture
  set verdict ""
  if {max(abs($low), abs($high)) > $skew_limit} {
    incr failures
    set verdict "   FAIL"
  }
  puts $report [format "%-30s %6d pairs, skew from %.1f to %.1f ps%s" "${name}_pairs" [llength $skews] \
    $low $high $verdict]
  puts $report [format "  lowest   %6.1f ps  %s -> %s" $low $low_launch $low_capture]
  puts $report [format "  highest  %6.1f ps  %s -> %s" $high $high_launch $high_capture]
}
if {$unread} {
  puts $report "$unread pairs without a readable clock arrival   FAIL"
  incr failures
}

puts $report ""
puts $report "Skew budget ${skew_limit} ps on the midway arrivals of each worst path's registers and of every pair"
puts $report [expr {$failures ? "FLAT-TIMING FAIL: $failures crossing checks failed" : "FLAT-TIMING PASS"}]
close $report

if {$failures || $setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT-TIMING FAIL, see $::env(REPORT_FILE)"
  exit 1
}
puts "FLAT-TIMING PASS at the $::env(TIMING_CORNER) corner"
