# ============================================================================
# handoff_timing_ports.tcl : port slacks of a routed block or of its model
# ============================================================================

if {[info exists ::env(TIMING_HOOK)]} {
  source $::env(TIMING_HOOK)
}

set role $::env(ROLE)
set design $::env(DESIGN_NAME)
set stem [file rootname $::env(FIGURES_FILE)]

# ============================================================================
# Port list
# ============================================================================

# Ports as the routed netlist declares them: {direction name msb lsb}
set file [open $::env(NETLIST_FILE)]
set text [read $file]
close $file
set start [string first "module $design " $text]
set header [string range $text $start [string first endmodule $text $start]]
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $header] {
  lappend ports [list $direction $name $msb $lsb]
}
if {![llength $ports]} {
  utl::error FLW 980 "No port declarations of $design in $::env(NETLIST_FILE)"
}

proc port_bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# The model stands alone in a netlist of one instance. The timer links only
# cells that have a LEF master, so a stand-in abstract gives it its pins.
if {$role eq "model"} {
  set lef [open $stem.stand_in.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10 BY 10 ;"
  set edge 0
  foreach port $ports {
    lassign $port direction name msb lsb
    foreach bit [port_bits $name $msb $lsb] {
      set x [format %.3f [expr {0.1 + 0.01 * ($edge % 900)}]]
      puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
      puts $lef "    PORT\n      LAYER M4 ;\n        RECT $x 0 [expr {$x + 0.005}] 0.005 ;\n    END\n  END $bit"
      incr edge
    }
  }
  puts $lef "END $design\n\nEND LIBRARY"
  close $lef

  set verilog [open $stem.v w]
  puts $verilog "module ${design}_model ([join [lmap port $ports { lindex $port 1 }] {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $verilog [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
  }
  set connections [join [lmap port $ports { format ".%s(%s)" [lindex $port 1] [lindex $port 1] }] ",\n    "]
  puts $verilog "  $design u_model (\n    $connections);\nendmodule"
  close $verilog

  read_lef $stem.stand_in.lef
  set netlist $stem.v
  set top ${design}_model
} else {
  set netlist $::env(NETLIST_FILE)
  set top $design
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {[info exists ::env(DB_FILE)]} {
  read_db $::env(DB_FILE)
} else {
  read_verilog $netlist
  link_design $top
}
if {$role eq "layout"} {
  read_spef $::env(SPEF_FILE)
}

read_sdc $::env(SDC_FILE)

# ============================================================================
# Slack at each port
# ============================================================================

set figures [open $::env(FIGURES_FILE) w]
puts $figures "port\tdirection\tsetup_ps\thold_ps"
foreach port $ports {
  lassign $port direction name msb lsb
  foreach bit [port_bits $name $msb $lsb] {
    set pin [get_ports $bit]
    puts $figures [format "%s\t%s\t%s\t%s" $bit $direction \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $figures
utl::info FLW 981 "Port slacks of the $role written to $::env(FIGURES_FILE)"
