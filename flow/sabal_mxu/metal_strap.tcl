# ============================================================================
# metal_strap.tcl : revision bit changed by moving its strap
# ============================================================================

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set_thread_count $::env(STRAP_THREADS)

# ============================================================================
# Tie pair and strap
# ============================================================================

set bit   $::env(STRAP_BIT)
set value $::env(STRAP_VALUE)

# Database names may escape the brackets
set pair [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.g_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> index kind]
      && $index == $bit} {
    dict set pair $kind $inst
  }
}
if {![dict exists $pair high] || ![dict exists $pair low]} {
  utl::error FLW 989 "Revision pair $bit is incomplete"
}

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set from_net [tie_net [dict get $pair [expr {$value ? "low" : "high"}]]]
set to_net   [tie_net [dict get $pair [expr {$value ? "high" : "low"}]]]
if {$from_net eq "NULL" || $to_net eq "NULL"} {
  utl::error FLW 990 "Revision pair $bit has an unconnected tie output"
}

set loads {}
foreach iterm [$from_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm [$to_net getITerms] {
  if {[$iterm isInputSignal]} {
    utl::error FLW 991 "Revision bit $bit already drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $value"
  }
}
if {![llength $loads]} {
  utl::error FLW 992 "Revision bit $bit drives nothing"
}

# ============================================================================
# Layout before the edit
# ============================================================================

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set wires [$net getName] [wire_data $net]
  }
  return $wires
}

set places_before [cell_places]
set wires_before  [net_wires]

# ============================================================================
# Strap and incremental route
# ============================================================================

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Both nets are dont_touch from the floorplan on, which refuses any change
# of their pins, so it is lifted for the move and set again
$from_net setDoNotTouch 0
$to_net setDoNotTouch 0
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $to_net
  utl::info FLW 993 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$from_net getName] to [$to_net getName]"
}
$from_net setDoNotTouch 1
$to_net setDoNotTouch 1

# The unused tie output keeps no wire, as in every other pair
set touched [list $from_net $to_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(DRC_FILE) -verbose 1

# ============================================================================
# Checks of the edit
# ============================================================================

set places_after [cell_places]
set cell_changes 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  if {![dict exists $places_before $name] || ![dict exists $places_after $name]
      || [dict get $places_before $name] ne [dict get $places_after $name]} {
    incr cell_changes
    utl::warn FLW 994 "Cell $name was added, removed, moved or resized"
  }
}

set touched_names [lmap net $touched { $net getName }]
set rerouted {}
dict for {name data} [net_wires] {
  if {$name ni $touched_names && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data)} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  utl::warn FLW 995 "Untouched net $name was routed again"
}

# A report with text but no marker that can be counted is taken as unread
set faults [check_wiring]
if {![file exists $::env(DRC_FILE)]} {
  utl::error FLW 998 "The router wrote no violation report"
}
set report [open $::env(DRC_FILE)]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
if {!$markers && [string trim $text] ne ""} {
  utl::error FLW 999 "Violation report $::env(DRC_FILE) could not be read"
}

utl::info FLW 996 "Strap of revision bit $bit moved to [$to_net getName]: [llength $loads] load pins,\
  [llength $touched] nets routed again, [llength $rerouted] other nets changed, $cell_changes cells changed,\
  $markers routing violations, $faults wiring faults"
if {$cell_changes || [llength $rerouted] || $markers || $faults} {
  utl::error FLW 997 "The strap is not a clean metal-only change"
}

# ============================================================================
# Views
# ============================================================================

# Cells without signal pins (taps, fillers, decaps) stay out of the netlist,
# as in the flow's final netlist, so that the two differ by the strap alone
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

write_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
