# ============================================================================
# placement_checks.tcl : constraints and supplies of a placed block
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)

set failures {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Every pattern of every object query is tried alone while the constraints
# are read, since a list that finds some objects hides a pattern that finds none
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query ::watched_$query
  proc $query {args} [format {
    set patterns {}
    set options {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::watched_%1$s -quiet {*}$options $pattern]]} {
          lappend ::unmatched "%1$s $pattern"
        }
      }
    }
    return [::watched_%1$s {*}$args]
  } $query]
}

read_sdc $::env(SDC_FILE)

foreach query $queries {
  rename $query {}
  rename ::watched_$query $query
}
foreach miss $unmatched {
  lappend failures "matches nothing: $miss"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints, listed above"
}

# ============================================================================
# Supplies
# ============================================================================

set block [ord::get_db_block]

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
      if {$loose <= 10} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

set mode [file rootname [file tail $::env(SDC_FILE)]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $mode: $failure"
  }
  exit 1
}
puts "PASS $mode: every endpoint constrained, every query matched, every supply pin connected"
