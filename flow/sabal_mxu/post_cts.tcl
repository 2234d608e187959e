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

# Routing made the gated banks up to 15 ps later than their estimate at
# this stage, and clock_eco.tcl can only add delay, so the crossing
# registers are aimed 8 ps early here
set ::crossing_margin 8.0
find_partners
partner_targets
report_crossing_gaps "after the tree"

# The P1 registers behind the broadcast gates hang on a tap of their own
# (clock_tree.tcl), which is delayed apart from the register tap
set ::broadcast_pins {}
foreach name [clock_sinks clk_broadcast_gates_net] {
  if {[dict exists $::partners $name]} {
    lappend ::broadcast_pins $name
  }
}
set ::register_tap_pins [lmap name [dict keys $::partners] {
  expr {$name in $::broadcast_pins ? [continue] : $name}
}]
utl::info FLW 948 [format "Crossing registers: %d on the broadcast gates' tap, %d on the register tap" \
  [llength $::broadcast_pins] [llength $::register_tap_pins]]

# Delay can only be added on the register side. Where the latest crossing
# register stands late on its tiles, the tiles' H-tree takes the delay
# instead, first as the size of its centre buffer and then as delay cells,
# and the targets follow the tiles. The other registers are then padded up
# to their tiles, tap by tap and leaf by leaf.
proc latest_gaps {names} {
  set gaps [dict create]
  foreach corner {slow fast} {
    dict set gaps $corner [tcl::mathfunc::min {*}[lmap name $names {
      expr {[dict get $::partner_target $name $corner] - [clock_arrival [get_pins $name] $corner]}
    }]]
  }
  return $gaps
}

proc tile_side_gaps {args} {
  estimate_parasitics -placement
  partner_targets
  dict map {corner gap} [latest_gaps [dict keys $::partners]] {
    expr {-$gap}
  }
}

proc tap_gaps {} {
  estimate_parasitics -placement
  latest_gaps $::register_tap_pins
}

proc broadcast_gaps {} {
  estimate_parasitics -placement
  latest_gaps $::broadcast_pins
}

size_clock_buffer clk_tiles_center [buffer_loads clk_tiles_center] 50 tile_side_gaps
pad_clock clk_tiles_center tile_side_gaps
estimate_parasitics -placement
set ::tile_target [tile_means]
partner_targets
report_crossing_gaps "after the tiles' delay"

pad_clock clk_registers tap_gaps
pad_clock clk_broadcast_gates broadcast_gaps

# The leaves are aimed further ahead than the taps. On their routed wires
# the register tree's crossing leaves stood up to 15 ps later at FF against
# the tiles than this estimate put them, and R0 ended 9 ps late at both
# corners, which the routed stage, adding delay only, could not take back
# (run r30). It pads every leaf up to its tiles there.
set ::crossing_margin 20.0
partner_targets
size_crossing_leaves placement
estimate_parasitics -placement
report_crossing_gaps "after balancing"

# ============================================================================
# Other gated banks
# ============================================================================

# The Barrett lanes' gates hang on a tap of their own,
# delayed until their registers meet the register tree on average
proc gated_bank_gaps {} {
  estimate_parasitics -placement
  set gaps [dict create]
  foreach corner {slow fast} {
    set tree [average [lmap pin $::register_tree_pins { clock_arrival [get_pins $pin] $corner }]]
    set banks [average [lmap pin $::gated_bank_pins { clock_arrival [get_pins $pin] $corner }]]
    dict set gaps $corner [expr {$tree - $banks}]
  }
  return $gaps
}

# The tree builder balances no bank against another, and a gate of 132
# registers stood up to 170 ps behind one of 48. Each gate is first padded
# up to the latest bank, then the tap as a whole.
proc bank_arrival {gate corner} {
  average [lmap pin [dict get $::bank_pins $gate] { clock_arrival [get_pins $pin] $corner }]
}

proc bank_gaps {gate} {
  estimate_parasitics -placement
  dict map {corner latest} $::latest_bank {
    expr {$latest - [bank_arrival $gate $corner]}
  }
}

set ::bank_pins [dict create]
foreach gate [tree_gates clk_gates_net] {
  dict set ::bank_pins $gate [net_sinks [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
}
estimate_parasitics -placement
set ::latest_bank [dict create]
foreach corner {slow fast} {
  dict set ::latest_bank $corner [tcl::mathfunc::max {*}[lmap gate [dict keys $::bank_pins] { bank_arrival $gate $corner }]]
}
dict for {gate pins} $::bank_pins {
  if {[tcl::mathfunc::max {*}[dict values [bank_gaps $gate]]] > 4.0} {
    pad_clock $gate [list bank_gaps $gate]
  }
}

set ::register_tree_pins [clock_sinks clk_registers_net 0]
set ::gated_bank_pins [clock_sinks clk_gates_net]
pad_clock clk_gates gated_bank_gaps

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

# The delay stays in BUFx4f here. A chain of BUFx2 is relatively faster at
# FF than the clk tree, and left shift hops from reg_clk into clk 15 ps
# short of hold at FF, where the routed repair could not buffer them.
set reg_clk_root [lindex [[[[ord::get_db_block] findBTerm reg_clk] getNet] getITerms] 0]
pad_clock [[$reg_clk_root getInst] getName] reg_clk_gaps BUFx4f_ASAP7_75t_L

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

# Setup only, and only on the cells of failing paths. Hold is repaired once,
# on the extracted routed layout (clock_eco.tcl), where the gated banks'
# arrivals are final. Hold repaired here and after the global route left
# about 6,900 hold buffers. A setup repair that may size every cell
# together upsized 6,524 cells for 54 failing ends in one lane.
estimate_parasitics -placement
repair_timing_helper -setup -few_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
