# ============================================================================
# post_cts.tcl : registers lined up with the tiles, budgets, repair
# ============================================================================

source [file join [file dirname [info script]] .. scripts top_clock.tcl]

# Hooks run inside a procedure of the flow, so the variables that the procs
# below share are global
set ::tile_views [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.lib \
                              fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.lib]
set ::tile_clock_files [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.clock.txt \
                                    fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.clock.txt]
set ::tile_pins [get_pins u_tile_?_?/clk]
set ::crossings [crossing_clock_pins]
set ::clock_tree_built 1

# ============================================================================
# Tiles and crossing registers
# ============================================================================

# The arrivals count from the tiles' registers: each tile's clock pin plus
# its own insertion delay at that pin's slew, at each corner. The H-tree's
# eight leaf buffers first take the sizes that bring their tiles closest to
# the mean of all 16. The register tree as a whole is then delayed at its
# tap, and each of its leaf buffers that clocks crossing registers takes
# delay cells and a size, for the tiles that those registers drive or are
# driven by. The routed layout is balanced again in clock_eco.tcl.
estimate_parasitics -placement
size_tile_leaves

find_partners
partner_targets
report_crossing_gaps "after the tree"

# Flat timing judges each pair of registers, so the two sides are lined up
# on the middle of the crossing registers' spread rather than on its mean
proc spread_gaps {} {
  set gaps [dict create]
  foreach corner {slow fast} {
    set values [lsort -real [lmap name [dict keys $::partners] {
      expr {[dict get $::partner_target $name $corner] - [clock_arrival [get_pins $name] $corner]}
    }]]
    dict set gaps $corner [expr {([lindex $values 0] + [lindex $values end]) / 2}]
  }
  return $gaps
}

proc tap_gaps {} {
  estimate_parasitics -placement
  spread_gaps
}

# Delay can only be added on the register side. Where the crossing
# registers stand late on their tiles, the tiles' H-tree takes the delay
# instead, first as the size of its centre buffer and then as delay cells,
# and the targets follow the tiles.
proc tile_side_gaps {args} {
  estimate_parasitics -placement
  partner_targets
  dict map {corner gap} [spread_gaps] {
    expr {-$gap}
  }
}

size_clock_buffer clk_tiles_center [buffer_loads clk_tiles_center] 50 tile_side_gaps
pad_clock clk_tiles_center tile_side_gaps
estimate_parasitics -placement
set ::tile_target [tile_means]
partner_targets
report_crossing_gaps "after the tiles' delay"

pad_clock clk_registers tap_gaps
size_crossing_leaves placement
estimate_parasitics -placement
report_crossing_gaps "after balancing"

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
