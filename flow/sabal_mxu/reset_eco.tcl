# ============================================================================
# reset_eco.tcl : reset mends wired to spare gates of the routed top
# ============================================================================

read_db $::env(DB_FILE)

set block [ord::get_db_block]

# ============================================================================
# Queries
# ============================================================================

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No instance $name in the released database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 971 "[$inst getName] drives no net"
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Loads of a net on cells whose master matches the pattern
proc loads_of {net pattern} {
  return [lmap iterm [input_pins $net] {
    expr {[string match $pattern [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
}

proc only {items what} {
  if {[llength $items] != 1} {
    utl::error FLW 972 "Expected one $what, found [llength $items]"
  }
  return [lindex $items 0]
}

# Registers that a pin reaches through logic, up to the next registers
proc registers_reached {pin} {
  set reached [dict create]
  set seen [dict create]
  set pins [list $pin]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set reached [$inst getName] 1
      continue
    }
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins {*}[input_pins [$iterm getNet]]
      }
    }
  }
  return [dict keys $reached]
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# The nearest spare gate of a master whose inputs are all still on its
# group's tie net
proc nearest_spare {master point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_*_gate* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match *_tie_net [[$iterm getNet] getName]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "No free spare $master"
  }
  utl::info FLW 974 "[$best getName] ($master) taken, [format %.1f [expr {$best_distance / 1000.0}]] um from its loads"
  return $best
}

set touched [dict create]

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
  utl::info FLW 975 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# A spare gate's inputs go to the given nets and its output to a new net
proc wire_spare {inst inputs name} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm $net
    }
  }
  return $net
}

# ============================================================================
# Places and wires before the edit
# ============================================================================

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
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
  foreach net [$::block getNets] {
    dict set wires [$net getName] [wire_data $net]
  }
  return $wires
}

set places_before [cell_places]
set wires_before  [net_wires]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# R4's data and tag on the last lane valid alone
# ============================================================================

# The released enable is NOR2(lane_valid[3]', reset) behind one buffer, and
# that buffer's net also feeds res_valid's D, which keeps the reset. Every
# other load of the net, the roots of the enable tree, moves to
# lane_valid[3] through a spare inverter.
set lane_valid  [inst_named {u_readout.lane_valid\[3\]$_DFF_P_}]
set lane_valid_n [output_net $lane_valid]
set enable_gate [[only [loads_of $lane_valid_n NOR2*] "NOR2 on lane_valid\[3\]"] getInst]
set enable_buffer [[only [input_pins [output_net $enable_gate]] "buffer of R4's enable"] getInst]
set enable [output_net $enable_buffer]

set res_valid_d [[inst_named {u_readout.res_valid$_DFF_P_}] findITerm D]
if {[$res_valid_d getNet] ne $enable} {
  utl::error FLW 976 "res_valid's D is not on R4's released enable [$enable getName]"
}
set enable_roots [lmap iterm [input_pins $enable] { expr {$iterm eq $res_valid_d ? [continue] : $iterm} }]

set inverter [nearest_spare INVx2_ASAP7_75t_L [centre $enable_roots]]
set lane_valid_net [wire_spare $inverter [list A $lane_valid_n] reset_eco_lane_valid]
foreach iterm $enable_roots {
  reconnect $iterm $lane_valid_net
}

# ============================================================================
# Staging registers under the acknowledge register
# ============================================================================

# The write strobe, AND2(reg_we, answer), feeds the staging enables and the
# transfer start. The loads that reach staging registers alone move to
# NOR2(ack_q', reg_we'), built from a spare gate.
set we_net [output_net [[only [input_pins [[$block findBTerm reg_we] getNet]] "buffer of reg_we"] getInst]]
set we_n [output_net [[only [loads_of $we_net INV*] "inverter of reg_we"] getInst]]
set write [output_net [[only [loads_of $we_net AND2*] "write strobe"] getInst]]
set ack_n [output_net [inst_named {u_regs.ack_q$_SDFF_PP0_}]]

set staging_loads {}
set staging_reached {}
foreach iterm [input_pins $write] {
  set registers [registers_reached $iterm]
  set staging [lmap name $registers { expr {[string match u_regs.staged_* $name]
    && ![string match u_regs.staged_apply* $name] && ![string match u_regs.staged_clear* $name] ? $name : [continue]} }]
  if {[llength $staging] == [llength $registers]} {
    lappend staging_loads $iterm
    lappend staging_reached {*}$staging
  } elseif {[llength $staging]} {
    utl::error FLW 977 "[[$iterm getInst] getName] reaches staging and other registers"
  }
}
set staging_reached [lsort -unique $staging_reached]
if {[llength $staging_reached] != 80} {
  utl::error FLW 978 "The write strobe's moved loads reach [llength $staging_reached] staging registers, not 80"
}

set nor [nearest_spare NOR2x1_ASAP7_75t_L [centre $staging_loads]]
set staging_write [wire_spare $nor [list A $ack_n B $we_n] reset_eco_staging_write]
foreach iterm $staging_loads {
  reconnect $iterm $staging_write
}

# ============================================================================
# Engaged level through the core reset
# ============================================================================

# The released D is the next level ANDed with the synchronized reset, so it
# is 0 in reset. AO22(in reset, request, D, D) takes the synchronized request
# in reset and the released D otherwise.
set engaged [inst_named {u_handshake.engaged$_DFFE_PP_}]
set engaged_d [$engaged findITerm D]
set next_level [$engaged_d getNet]

set request_n [output_net [inst_named {u_handshake.u_sync_request.q$_DFF_P_}]]
set request [output_net [[lindex [loads_of $request_n INV*] 0] getInst]]

set reset_mux [only [lsort -unique [lmap iterm [input_pins [output_net [inst_named u_core_reset_sync.u_second]]] {
  $iterm getInst }]] "reset mux"]
set in_reset [output_net [[lindex [loads_of [output_net $reset_mux] INV*] 0] getInst]]

set and_or [nearest_spare AO22x1_ASAP7_75t_L [centre [list $engaged_d]]]
set engaged_next [wire_spare $and_or [list A1 $in_reset A2 $request B1 $next_level B2 $next_level] reset_eco_engaged_next]
reconnect $engaged_d $engaged_next

# ============================================================================
# Incremental route
# ============================================================================

dict for {name net} $touched {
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
    utl::warn FLW 979 "Cell $name was added, removed, moved or resized"
  }
}

set rerouted 0
dict for {name data} [net_wires] {
  if {![dict exists $touched $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data)} {
    incr rerouted
  }
}

# A report with text but no marker that can be counted is taken as unread
set faults [check_wiring]
if {![file exists $::env(DRC_FILE)]} {
  utl::error FLW 980 "The router wrote no violation report"
}
set report [open $::env(DRC_FILE)]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
if {!$markers && [string trim $text] ne ""} {
  utl::error FLW 981 "Violation report $::env(DRC_FILE) could not be read"
}

utl::info FLW 982 "Reset mends: 3 spare gates wired, [dict size $touched] nets routed again, $rerouted other nets\
  changed, $cell_changes cells changed, $markers routing violations, $faults wiring faults"
if {$cell_changes || $markers || $faults} {
  utl::error FLW 983 "The reset mends are not a clean metal-only change"
}

write_db $::env(ODB_FILE)
