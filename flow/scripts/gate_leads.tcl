# ============================================================================
# gate_leads.tcl : lead of each clock gate over its registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEAD_DB) $::env(LEAD_SDC)
source [file join [file dirname [info script]] top_clock.tcl]
set ::clock_tree_built 1

# Extracted once and read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) gate_leads.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ============================================================================
# Leads
# ============================================================================

set report [open $::env(REPORT_FILE) w]
puts $report "Clock gates of [[ord::get_db_block] getName]: the mean arrival of each gate's registers less"
puts $report "the arrival at its clock pin, extracted wires, in ps\n"
puts $report [format "%-56s %9s %9s %9s" gate registers slow fast]
set leads [dict create slow {} fast {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [net_sinks [[$inst findITerm GCLK] getNet] 0]
  set row {}
  foreach corner {slow fast} {
    set gate [clock_arrival [get_pins [$inst getName]/CLK] $corner]
    set bank [average [lmap pin $sinks { clock_arrival [get_pins $pin] $corner }]]
    set lead [expr {$bank - $gate}]
    dict lappend leads $corner $lead
    lappend row $lead
  }
  puts $report [format "%-56s %9d %9.1f %9.1f" [$inst getName] [llength $sinks] {*}$row]
}
puts $report ""
foreach corner {slow fast} {
  set values [dict get $leads $corner]
  puts $report [format "%-16s %5d gates, lead %.1f to %.1f ps, mean %.1f ps" $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [average $values]]
}
close $report
