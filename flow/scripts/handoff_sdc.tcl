# ============================================================================
# handoff_sdc.tcl : constraints with the reference pins written out
# ============================================================================

set corners $::env(CORNERS)
set source_sdc $::env(SDC_FILE)

# ============================================================================
# Libraries and parasitics of every corner
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(${corner}_SPEF_FILE)
}

# ============================================================================
# Draft constraints
# ============================================================================

# The committed constraints measure the mean clock arrival while they are
# read. The draft leaves each such reference as the bare clock, so that the
# clocks, modes and derates are in place for the measurement below.
set file [open $source_sdc]
set lines [split [read -nonewline $file] \n]
close $file

set references [dict create]
set draft {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    if {![string match */signoff/sdc.tcl $sourced]} {
      utl::error FLW 970 "$source_sdc sources $sourced, which a hand-off file cannot carry"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set references $name $clock
    lappend draft "set $name \[list -clock $clock\]"
    continue
  }
  if {[regexp {mean_arrival|clock_tree_built} $line]} {
    utl::error FLW 971 "$source_sdc: no plain form is known for: $line"
  }
  lappend draft $line
}
if {![dict size $references]} {
  utl::error FLW 972 "$source_sdc takes no port budget from a mean clock arrival"
}

set file [open $::env(DRAFT_SDC) w]
puts $file [join $draft \n]
close $file
read_sdc $::env(DRAFT_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Register clock arrivals
# ============================================================================

# Midway between the early and late arrival of the clock's rising edge
proc rising_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
    utl::error FLW 973 "No rising $clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock gates, dividers and hardened blocks are no registers of the tree
proc tree_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} continue
    lappend pins $pin
  }
  return $pins
}

# The pin nearest the mean at the corner where it is furthest from it
set chosen [dict create]
foreach clock [lsort -unique [dict values $references]] {
  set pins [tree_registers $clock]
  if {![llength $pins]} {
    utl::error FLW 974 "$clock reaches no register"
  }
  set arrivals [dict create]
  set means {}
  foreach corner $corners {
    dict set arrivals $corner [lmap pin $pins { rising_arrival $pin $clock $corner }]
    lappend means [average [dict get $arrivals $corner]]
  }
  set ranked {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set offsets [lmap corner $corners mean $means {
      expr {[lindex [dict get $arrivals $corner] $index] - $mean}
    }]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    lappend ranked [list $worst [get_full_name $pin] $offsets]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] worst name offsets
  set pin_arrivals [lmap mean $means offset $offsets { expr {$mean + $offset} }]
  dict set chosen $clock [dict create pin $name registers [llength $pins] means $means offsets $offsets \
    arrivals $pin_arrivals]
  utl::info FLW 975 [format "%s: %d registers, reference %s within %.2f ps of the mean at %s" \
    $clock [llength $pins] $name $worst [join $corners ", "]]
}

# ============================================================================
# Hand-off constraints
# ============================================================================

proc pin_query {name} {
  format {[get_pins {%s}]} [string map {[ \\[ ] \\]} $name]
}

proc figures {values} {
  join [lmap value $values { format %6.1f $value }] ""
}

# The committed lines with each mean-arrival reference in plain SDC. Without
# a corner the reference is the chosen pin. With one, it is that pin's
# arrival at the corner, added to each input delay and taken off each
# output delay.
proc plain_lines {note corner} {
  global lines references chosen corners source_sdc
  set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_(generated_)?clock\s}] end]
  set out {}
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*source\s} $line]} {
      lappend out {*}$note
      continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
      continue
    }
    dict for {name clock} $references {
      set words "\{*\}\$$name "
      if {[string first $words $line] < 0} continue
      set pin [dict get $chosen $clock pin]
      if {$corner eq ""} {
        set line [string map [list $words "-clock $clock -reference_pin [pin_query $pin] "] $line]
        continue
      }
      set arrival [lindex [dict get $chosen $clock arrivals] [lsearch $corners $corner]]
      set sign [expr {[regexp {^\s*set_output_delay\s} $line] ? "-" : "+"}]
      set shifted [format { -\1 [expr {\2 %s %.1f}]} $sign $arrival]
      if {![regexp {^\s*set_(input|output)_delay\s} $line]
          || ![regsub {\s-(max|min)\s+(\S+)} $line $shifted line]} {
        utl::error FLW 978 "$source_sdc: no latency form is known for: $line"
      }
      set line [string map [list $words "-clock $clock "] $line]
    }
    if {[string first "\{*\}" $line] >= 0} {
      utl::error FLW 976 "$source_sdc: no plain form is known for: $line"
    }
    lappend out $line
    if {$index == $last_clock} {
      lappend out {set_propagated_clock [all_clocks]}
    }
  }

  # Lines taken out leave no run of blank lines behind
  regsub -all {\n{3,}} [join $out \n] "\n\n"
}

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
  utl::info FLW 977 "Wrote $path"
}

set source_name [file join [file tail [file dirname $source_sdc]] [file tail $source_sdc]]
set table [list [format "#   %-8s %-10s %-21s %-21s %s" clock registers "mean [join $corners /]" \
  "offset [join $corners /]" "reference pin"]]
dict for {clock facts} $chosen {
  lappend table [format "#   %-8s %9d %-21s %-21s %s" $clock [dict get $facts registers] \
    [figures [dict get $facts means]] [figures [dict get $facts offsets]] [dict get $facts pin]]
}

set note [list \
  "# Hand-off copy of $source_name, written by handoff_sdc.tcl from the" \
  "# routed layout with extracted parasitics. Each port budget counts from" \
  "# the clock arrival at a reference pin, the register clock pin nearest the" \
  "# mean arrival of its clock's registers at every corner. Arrivals in ps:" \
  "#" {*}$table]
write_text $::env(HANDOFF_SDC) [plain_lines $note ""]

# The same constraints for one corner each, with the reference pins written
# out as latency figures, for timing where those pins do not exist
if {[info exists ::env(CORNER_SDC_STEM)]} {
  foreach corner $corners {
    set note [list \
      "# $source_name at $corner, written by handoff_sdc.tcl. Each port budget" \
      "# counts from the clock arrival at its reference pin at $corner, written out" \
      "# as a figure. Arrivals in ps:" \
      "#" {*}$table]
    write_text $::env(CORNER_SDC_STEM).$corner.sdc [plain_lines $note $corner]
  }
}
