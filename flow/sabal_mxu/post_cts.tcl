# ============================================================================
# post_cts.tcl : registers lined up with the tiles, budgets, repair
# ============================================================================

source [file join [file dirname [info script]] .. scripts top_clock.tcl]

# Hooks run inside a procedure of the flow, so the variables that the procs
# below share are global
set ::tile_views [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.lib \
                              fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.lib]
set ::tile_pins [get_pins u_tile_?_?/clk]
set ::crossings [crossing_clock_pins]
set ::clock_tree_built 1

# ============================================================================
# Registers against the tiles' own registers
# ============================================================================

# The gap is the tiles' registers (clock pin and the tile's own insertion
# delay) less the crossing registers, at each corner; positive while the
# registers are early. The tree is laid out for registers that arrive no
# later than the tiles' own, so delay goes ahead of the register tap only.
proc tile_gaps {} {
  estimate_parasitics -placement
  set gaps {}
  set crossing_pins [concat {*}[dict values $::crossings]]
  foreach corner {slow fast} {
    set tile_pin [average [lmap pin $::tile_pins { clock_arrival $pin $corner }]]
    set slew [tcl::mathfunc::max {*}[lmap pin $::tile_pins { get_property $pin slew_max }]]
    set tile [expr {$tile_pin + [tile_insertion [dict get $::tile_views $corner] $slew]}]
    set crossing [average [lmap pin $crossing_pins { clock_arrival $pin $corner }]]
    dict set gaps $corner [expr {$tile - $crossing}]
    utl::info FLW 952 [format "%-5s tile pins %6.1f, tile registers %6.1f, crossing registers %6.1f ps" \
      $corner $tile_pin $tile $crossing]
  }
  return $gaps
}

pad_clock clk_registers tile_gaps

# ============================================================================
# reg_clk against clk
# ============================================================================

# In scan shift both clocks come from the tester at one phase, and every
# path between them is timed. The reg_clk tree is far shorter than that of
# clk, so it is delayed at its root to the same mean arrival.
proc reg_clk_gaps {} {
  estimate_parasitics -placement
  set gaps {}
  foreach corner {slow fast} {
    set core [mean_clock_arrival clk $corner]
    set register [mean_clock_arrival reg_clk $corner]
    dict set gaps $corner [expr {$core - $register}]
    utl::info FLW 955 [format "%-5s clk %6.1f, reg_clk %6.1f ps" $corner $core $register]
  }
  return $gaps
}

set reg_clk_root [lindex [[[[ord::get_db_block] findBTerm reg_clk] getNet] getITerms] 0]
pad_clock [[$reg_clk_root getInst] getName] reg_clk_gaps

# ============================================================================
# Port budgets and repair
# ============================================================================

# The port delays count from the mean arrival at the registers, which the
# constraints find only once they know the tree stands
source [file join [file dirname [info script]] modes.tcl]

# Hold repair keeps HOLD_SLACK_MARGIN at every end and 25 ps at the
# crossings. The difference is added to the constraints' own 8 ps of hold
# uncertainty at the crossings' capture clocks, the tile clock pins for P1
# to S0 and the R0 registers for S11 to R0. It stays in the flow's
# constraints and never reaches sign-off.
set crossing_margin 25
set hold_uncertainty 8
set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_margin - $::env(HOLD_SLACK_MARGIN)}] \
  [concat $::tile_pins [dict get $::crossings capture]]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
