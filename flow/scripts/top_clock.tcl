# ============================================================================
# top_clock.tcl : clock arrivals, tile insertion delay, tree delay cells
# ============================================================================

# ============================================================================
# Arrivals
# ============================================================================

# Midway between the early and late arrival of a clock's rising edge at a
# pin, at one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
    utl::error FLW 951 "No rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tile's own insertion delay, midway between its min and max clock tree
# paths in the view of a corner, at the slew on its clock pin
proc tile_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set clock_pin [string first {pin("clk")} $text]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $clock_pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set slews  [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set step 1} {$step < [llength $slews]} {incr step} {
      set upper [lindex $slews $step]
      if {$slew <= $upper} {
        set lower [lindex $slews $step-1]
        set share [expr {($slew - $lower) / double($upper - $lower)}]
        set delay [expr {[lindex $values $step-1] + $share * ([lindex $values $step] - [lindex $values $step-1])}]
        break
      }
    }
    lappend delays $delay
  }
  average $delays
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers that cross into the tiles (P1, launch) and
# out of them (R0, capture). Scan paths into the tiles are left out, since
# they start at whatever flop ends a top segment.
proc crossing_clock_pins {} {
  set inputs [get_pins -of_objects [get_cells u_tile_?_?] \
    -filter "direction == input && name != clk && name != scan_en && name !~ scan_in*"]
  dict create \
    launch  [clock_pins [get_fanin -to $inputs -startpoints_only -only_cells]] \
    capture [clock_pins [get_fanout -from [get_pins u_tile_?_?/out_data*] -endpoints_only -only_cells]]
}

# ============================================================================
# Delay cells in a clock tree
# ============================================================================

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

# Inserts a delay cell ahead of a clock cell. Cells and nets of the clock
# trees may be dont_touch, so the cell and its net are unlocked meanwhile.
proc add_delay {target name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $target]
  set input [[$inst findITerm A] getNet]
  set locked [list [$inst isDoNotTouch] [$input isDoNotTouch]]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $target/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  $inst setDoNotTouch [lindex $locked 0]
  $input setDoNotTouch [lindex $locked 1]
  set output [[$inst findITerm A] getNet]
  $output setSigType CLOCK
  $output setDoNotTouch 1
  set_dont_touch $buffer
}

# Delay cells go ahead of the target, one at a time. The first goes in if
# the measure command gives a gap above 10 ps at both corners (the target
# side early), and each further one while the last cell's step promises a
# smaller gap at the worse corner. Returns the number of cells.
proc pad_clock {target measure} {
  set gaps [{*}$measure]
  set count 0
  set step {}
  while {$count < 40} {
    if {![llength $step]} {
      if {[tcl::mathfunc::min {*}[dict values $gaps]] <= 10.0} {
        break
      }
    } else {
      set predicted [dict map {corner gap} $gaps { expr {$gap - [dict get $step $corner]} }]
      if {[worst_gap $predicted] >= [worst_gap $gaps]} {
        break
      }
    }
    add_delay $target ${target}_delay_$count
    incr count
    set next [{*}$measure]
    set step [dict map {corner gap} $gaps { expr {$gap - [dict get $next $corner]} }]
    set gaps $next
  }
  utl::info FLW 953 [format "%d delay cells ahead of %s, gap %.1f ps slow, %.1f ps fast" \
    $count $target [dict get $gaps slow] [dict get $gaps fast]]
  return $count
}
