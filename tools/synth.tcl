# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set rtl_files  $env(SYNTH_RTL)
set sdc_file   $env(SYNTH_SDC)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]

file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first: it sets the units and is the main flavour
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# DFFHQx4 has no scan twin, so every register must map to DFFHQN
set_dont_use $env(SYNTH_DONT_USE)

# ============================================================================
# Settings
# ============================================================================

set_thread_count $env(NUM_CORES)

# Registers keep the RTL's names and polarity so that the netlist can be
# compared with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$rtl_files
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $env(SYNTH_EFFORT)

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 4 > $out_dir/paths.txt

# Cell count and SLVT share
set cells 0
set slvt_cells 0
foreach cell [get_cells *] {
  incr cells
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt_cells
  }
}
set summary [open $out_dir/cells.txt w]
puts $summary [format "%-12s %s" top $top]
puts $summary [format "%-12s %d" cells $cells]
puts $summary [format "%-12s %d" slvt_cells $slvt_cells]
puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * $slvt_cells / max($cells, 1)}]]
close $summary
