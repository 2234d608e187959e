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
# paths in the view of a corner, at the slew on its clock pin. The tables
# are read once a view.
proc tile_insertion {view slew} {
  if {![info exists ::insertion_tables] || ![dict exists $::insertion_tables $view]} {
    set file [open $view]
    set text [read $file]
    close $file
    set clock_pin [string first {pin("clk")} $text]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $clock_pin]
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
      regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
      lappend tables [list [split $index ,] [split $values ,]]
    }
    dict set ::insertion_tables $view $tables
  }
  set delays {}
  foreach table [dict get $::insertion_tables $view] {
    lassign $table slews values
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

# Buffers and inverters of a clock tree. The tree builder drives some gated
# nets through pairs of inverters, so a walk that follows buffers alone
# stops at the first inverter and takes it for a register.
proc tree_repeater {master} {
  expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}

# Register clock pins below a clock net, through the buffers of its tree and
# its gates unless told otherwise, by their timer names
proc clock_sinks {net_name {through_gates 1}} {
  net_sinks [[ord::get_db_block] findNet $net_name] $through_gates
}

proc net_sinks {top_net {through_gates 1}} {
  set nets [list $top_net]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[tree_repeater $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks [get_full_name [get_pins [$inst getName]/[[$load getMTerm] getName]]]
      }
    }
  }
  return $sinks
}

# Clock gates below a clock net, through the buffers and inverters of its
# tree
proc tree_gates {net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] eq "NULL"} {
    utl::error FLW 946 "No clock net $net_name"
  }
  set nets [list [$block findNet $net_name]]
  set gates {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[tree_repeater $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates [$inst getName]
      }
    }
  }
  return $gates
}

# ============================================================================
# Slew and tile arrivals
# ============================================================================

# Greatest rising slew at a pin, at one corner
proc rising_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {![regexp {\^\s+([-\d.]+):([-\d.]+)} $text -> least greatest]} {
    utl::error FLW 956 "No rising slew at [get_full_name $pin]: $text"
  }
  return $greatest
}

# Clock arrival at the registers of the tile behind a clock pin: the pin's
# arrival and the tile's insertion delay in its view, at the pin's slew
proc tile_register_arrival {pin corner} {
  expr {[clock_arrival $pin $corner] \
        + [tile_insertion [dict get $::tile_views $corner] [rising_slew $pin $corner]]}
}

# ============================================================================
# Delay cells in a clock tree
# ============================================================================

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

# Clock input of a cell in a clock tree: a buffer's A or a clock gate's CLK
proc clock_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}

# Inserts a delay cell ahead of a clock cell and returns its name. Cells and
# nets of the clock trees may be dont_touch, so the cell and its net are
# unlocked meanwhile. The delay cell is the smallest buffer by default,
# which gives about twice the delay per unit of switching energy of BUFx4f
# and half its input capacitance; each drives one clock cell beside it.
proc add_delay {target name {cell BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $target]
  set input_pin [clock_input $inst]
  set input [$input_pin getNet]
  set locked [list [$inst isDoNotTouch] [$input isDoNotTouch]]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $cell \
    -load_pins [get_pins $target/[[$input_pin getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  $inst setDoNotTouch [lindex $locked 0]
  $input setDoNotTouch [lindex $locked 1]
  set output [[clock_input $inst] getNet]
  $output setSigType CLOCK
  $output setDoNotTouch 1
  set_dont_touch $buffer
  return [get_full_name $buffer]
}

# Takes out a delay cell that add_delay put in, and joins the target to the
# net again that fed the cell
proc remove_delay {target name} {
  set block [ord::get_db_block]
  set inst [$block findInst $target]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set locked [list [$inst isDoNotTouch] [$input isDoNotTouch]]
  foreach object [list $inst $input $output $buffer] {
    $object setDoNotTouch 0
  }
  set pin [clock_input $inst]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $inst setDoNotTouch [lindex $locked 0]
  $input setDoNotTouch [lindex $locked 1]
}

# Delay cells go ahead of the target, one at a time, each staying only if
# the measure command then gives a smaller gap at the worse corner; a gap
# is positive while the target's side is early. With several cells given,
# each step takes the one that leaves the smallest gap. Returns the number
# of cells. Their names take the target's with plain characters only, since
# an escaped name breaks the parasitics files.
proc pad_clock {target measure {cells BUFx2_ASAP7_75t_L}} {
  set gaps [{*}$measure]
  set count 0
  set base [regsub -all {[^A-Za-z0-9_]+} $target _]_delay
  while {$count < 40 && [tcl::mathfunc::max {*}[dict values $gaps]] > 0} {
    set best {}
    set best_gaps $gaps
    foreach cell $cells {
      set name [add_delay $target ${base}_$count $cell]
      set next [{*}$measure]
      remove_delay $target $name
      if {[worst_gap $next] < [worst_gap $best_gaps]} {
        set best $cell
        set best_gaps $next
      }
    }
    if {$best eq ""} {
      break
    }
    add_delay $target ${base}_$count $best
    incr count
    set gaps [{*}$measure]
  }
  utl::info FLW 953 [format "%d delay cells ahead of %s, gap %.1f ps slow, %.1f ps fast" \
    $count $target [dict get $gaps slow] [dict get $gaps fast]]
  return $count
}

# ============================================================================
# Buffer sizes in a clock tree
# ============================================================================

# Clock buffers that may take a driver's place
set ::clock_buffer_sizes {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Gives a clock buffer the size at which the measure command, called with
# the buffer's name, gives the smallest gap at the worse corner, among the
# sizes whose slew at the given pins stays within the limit at the slow
# corner. Returns the gaps at the size kept.
# On a routed layout (::clock_sizes_in_place set), only sizes that fit the
# cell's own site are tried, so that legalizing never moves it off its
# wires.
proc size_clock_buffer {name pins slew_limit measure} {
  set db [ord::get_db]
  set inst [[ord::get_db_block] findInst $name]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set original [[$inst getMaster] getName]
  set width [[$inst getMaster] getWidth]
  set best $original
  set best_gaps [{*}$measure $name]
  foreach size $::clock_buffer_sizes {
    set master ${size}_ASAP7_75t_L
    if {$master eq $original} {
      continue
    }
    if {[info exists ::clock_sizes_in_place] && [[$db findMaster $master] getWidth] > $width} {
      continue
    }
    replace_cell $name $master
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { rising_slew $pin slow }]]
    if {$slew <= $slew_limit} {
      set gaps [{*}$measure $name]
      if {[worst_gap $gaps] < [worst_gap $best_gaps] - 0.2} {
        set best $master
        set best_gaps $gaps
      }
    }
  }
  replace_cell $name $best
  $inst setDoNotTouch $locked
  utl::info FLW 957 [format "%s: %s for %s, gap %.1f ps slow, %.1f ps fast" \
    $name $best $original [dict get $best_gaps slow] [dict get $best_gaps fast]]
  return $best_gaps
}

# ============================================================================
# Tiles and crossing registers against each other
# ============================================================================

# Needs ::tile_views, a dict of each corner's tile timing view, and
# ::tile_pins, the 16 tile clock pins.

proc tile_means {} {
  dict create slow [average [lmap pin $::tile_pins { tile_register_arrival $pin slow }]] \
              fast [average [lmap pin $::tile_pins { tile_register_arrival $pin fast }]]
}

# Load pins of the net that a buffer drives
proc buffer_loads {buffer} {
  get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"
}

# Gap of the two tiles on an H-tree leaf buffer to ::tile_target
proc tile_leaf_gaps {leaf} {
  set pins [buffer_loads $leaf]
  dict map {corner target} $::tile_target {
    expr {$target - [average [lmap pin $pins { tile_register_arrival $pin $corner }]]}
  }
}

# Sizes the eight H-tree leaf buffers, each for its two tiles against the
# mean of all 16, then the others again against the latest pair, which a
# leaf's size may no longer bring up to the mean. Routing made the column
# beside the west strip 7 ps later than the rest at SS (run r29), and the
# tiles that a crossing register reaches span that much more. Sets
# ::tile_target to the mean that results.
proc size_tile_leaves {} {
  set leaves {}
  foreach column {0 1 2 3} {
    foreach pair {0 2} {
      lappend leaves clk_tiles_${column}_$pair
    }
  }
  set ::tile_target [tile_means]
  foreach leaf $leaves {
    size_clock_buffer $leaf [buffer_loads $leaf] 50 tile_leaf_gaps
  }
  set latest [dict create]
  foreach corner {slow fast} {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap leaf $leaves {
      average [lmap pin [buffer_loads $leaf] { tile_register_arrival $pin $corner }]
    }]]
  }
  set ::tile_target $latest
  foreach leaf $leaves {
    size_clock_buffer $leaf [buffer_loads $leaf] 50 tile_leaf_gaps
  }
  set ::tile_target [tile_means]
  utl::info FLW 958 [format "tile registers at %.1f ps slow, %.1f ps fast" \
    [dict get $::tile_target slow] [dict get $::tile_target fast]]
}

# Each crossing register is held against the tile ports that it drives
# (P1 and the tile resets) or that drive it (R0): ::partners maps its clock
# pin to pairs of a tile clock pin and a port name
proc find_partners {} {
  set ::partners [dict create]
  foreach tile [get_cells u_tile_?_?] {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    foreach port [concat [get_pins $name/in_*] [get_pins $name/rst_n]] {
      foreach pin [clock_pins [get_fanin -to $port -startpoints_only -only_cells]] {
        dict lappend ::partners [get_full_name $pin] [list $clock_pin [file tail [get_full_name $port]]]
      }
    }
    foreach port [get_pins $name/out_data*] {
      foreach pin [clock_pins [get_fanout -from $port -endpoints_only -only_cells]] {
        dict lappend ::partners [get_full_name $pin] [list $clock_pin [file tail [get_full_name $port]]]
      }
    }
  }
}

# Earliest and latest register behind each tile port, against the tile's
# insertion delay, by the file that the tile writes beside each timing
# view. Needs ::tile_clock_files, a dict of each corner's file.
proc port_offsets {port corner} {
  if {![info exists ::port_offsets]} {
    set ::port_offsets [dict create]
    dict for {view_corner path} $::tile_clock_files {
      set file [open $path]
      foreach line [split [read $file] \n] {
        if {[regexp {^port\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> name low high]} {
          dict set ::port_offsets $view_corner $name [list $low $high]
        }
      }
      close $file
    }
  }
  if {![dict exists $::port_offsets $corner $port]} {
    utl::error FLW 952 "No offsets of the tile port $port in [dict get $::tile_clock_files $corner]"
  }
  dict get $::port_offsets $corner $port
}

# Target of each crossing register at each corner, with the tiles as they
# stand: midway between the earliest and the latest tile register on the
# other end of its paths, so that every pair keeps the skew budget.
# With ::crossing_margin set, the targets stand that much earlier, for a
# tree balanced on estimated wires that routing makes later
proc partner_targets {} {
  set margin [expr {[info exists ::crossing_margin] ? $::crossing_margin : 0.0}]
  set ::partner_target [dict create]
  set ::partner_span [dict create]
  set tile_arrivals [dict create]
  foreach corner {slow fast} {
    foreach tile $::tile_pins {
      dict set tile_arrivals $corner [get_full_name $tile] [tile_register_arrival $tile $corner]
    }
  }
  dict for {pin partners} $::partners {
    foreach corner {slow fast} {
      set arrivals {}
      foreach partner $partners {
        lassign $partner tile port
        set tile_arrival [dict get $tile_arrivals $corner [get_full_name $tile]]
        foreach offset [port_offsets $port $corner] {
          lappend arrivals [expr {$tile_arrival + $offset}]
        }
      }
      set arrivals [lsort -real $arrivals]
      dict set ::partner_target $pin $corner \
        [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0 - $margin}]
      dict set ::partner_span $pin $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    }
  }
}

proc crossing_gaps {pins} {
  set gaps {}
  foreach corner {slow fast} {
    dict set gaps $corner [average [lmap pin $pins {
      expr {[dict get $::partner_target [get_full_name $pin] $corner] - [clock_arrival $pin $corner]}
    }]]
  }
  return $gaps
}

# Crossing clock pins by the leaf buffer that drives them
proc crossing_leaves {} {
  set leaves [dict create]
  foreach name [dict keys $::partners] {
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

proc leaf_gaps {leaf} {
  crossing_gaps [dict get $::crossing_leaf_pins $leaf]
}

proc padded_leaf_gaps {leaf} {
  estimate_parasitics -placement
  leaf_gaps $leaf
}

# The tree builder clusters registers by place, so a leaf in the west strip
# can clock crossing registers (R0) beside operand port registers (P0). Delay
# for the crossing registers then also moved the port registers off the
# clock's mean arrival, from which the port budgets count, and each operand
# input took 4 to 8 hold buffers that cost its setup. Such a leaf's crossing
# registers get a buffer of their own for each group of like targets, next
# to them, driven from the leaf's input. Below the leaf, as in release 2.1,
# the buffer added 25 ps at SS, and a group that needed less stood late
# with nothing to take it back, a tile reset register by 9 ps (run r30).
proc split_crossing_leaf {leaf pins group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [sta::sta_to_db_inst [get_cells $leaf]]
  set output [[$driver findITerm Y] getNet]
  set others 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr others
    }
  }
  if {$others == [llength $pins]} {
    return $leaf
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + double($px) / $dbu}]
    set y [expr {$y + double($py) / $dbu}]
  }
  set count [llength $pins]
  set name [regsub -all {[^A-Za-z0-9_]+} $leaf _]_crossing_$group
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set input [[$driver findITerm A] getNet]
  set locked [list [$input isDoNotTouch] [$output isDoNotTouch]]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  $input setDoNotTouch [lindex $locked 0]
  $output setDoNotTouch [lindex $locked 1]
  $net setSigType CLOCK
  $net setDoNotTouch 1
  return $name
}

# Crossing clock pins in groups whose targets lie within 2.5 ps of each
# other at both corners, earliest first. The tile registers behind the
# ports stand apart, 9 ps at SS between inputs and outputs and between one
# entry bit and the others, and a leaf shared across such a gap left one
# register up to 12 ps late on its tiles; groups 4 ps wide still left a
# broadcast register 15.7 ps from its tiles at SS (run r30). A register
# whose tile registers span more than 12 ps, a tile reset register most
# often, keeps 9 ps or less of its budget for its own error and stands
# alone.
proc pins_by_target {pins} {
  set ordered [lsort -real -index 0 [lmap pin $pins {
    list [dict get $::partner_target [get_full_name $pin] slow] $pin
  }]]
  set groups [dict create]
  set index 0
  set first {}
  foreach item $ordered {
    set pin [lindex $item 1]
    set target [dict get $::partner_target [get_full_name $pin]]
    set span [dict get $::partner_span [get_full_name $pin]]
    if {max([dict get $span slow], [dict get $span fast]) > 12.0} {
      incr index
      dict lappend groups $index $pin
      incr index
      set first {}
      continue
    }
    if {[llength $first]} {
      foreach corner {slow fast} {
        if {abs([dict get $target $corner] - [dict get $first $corner]) > 2.5} {
          incr index
          set first $target
          break
        }
      }
    } else {
      set first $target
    }
    dict lappend groups $index $pin
  }
  return $groups
}

# Sizes each register tree leaf that clocks crossing registers for their
# tiles, after delay cells ahead of it where it is early at a corner. With
# placement parasitics, each cell's new net is estimated before it is
# judged; on extracted parasitics, the cell stands beside the leaf and its
# short net is taken as it is. On placement, a leaf that also clocks other
# registers is split first.
proc size_crossing_leaves {parasitics} {
  set ::crossing_leaf_pins [crossing_leaves]
  if {$parasitics eq "placement"} {
    set split [dict create]
    dict for {leaf pins} $::crossing_leaf_pins {
      if {[string match BUF* [get_property [get_cells $leaf] ref_name]]} {
        dict for {group group_pins} [pins_by_target $pins] {
          dict set split [split_crossing_leaf $leaf $group_pins $group] $group_pins
        }
      } else {
        dict set split $leaf $pins
      }
    }
    set ::crossing_leaf_pins $split
    estimate_parasitics -placement
  }
  set measure [dict get {placement padded_leaf_gaps extracted leaf_gaps} $parasitics]
  dict for {leaf pins} $::crossing_leaf_pins {
    if {[tcl::mathfunc::max {*}[dict values [leaf_gaps $leaf]]] > 4.0} {
      # The smallest buffer adds 20 ps at SS, and a leaf left 11 ps early or 8
      # ps late took the second (run r30): a larger cell finishes the delay
      pad_clock $leaf [list $measure $leaf] {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
    }
    # A clock gate that drives its registers without a buffer keeps its cell
    if {[string match BUF* [get_property [get_cells $leaf] ref_name]]} {
      size_clock_buffer $leaf [buffer_loads $leaf] 50 leaf_gaps
    }
  }
}

# Mean and worst gap of the crossing registers to their tiles, by corner
proc report_crossing_gaps {label} {
  foreach corner {slow fast} {
    set gaps [lmap name [dict keys $::partners] {
      expr {[dict get $::partner_target $name $corner] - [clock_arrival [get_pins $name] $corner]}
    }]
    set gaps [lsort -real $gaps]
    utl::info FLW 959 [format "%s, %s: crossing registers %.1f ps early on average, from %.1f to %.1f" \
      $label $corner [average $gaps] [lindex $gaps 0] [lindex $gaps end]]
  }
}
