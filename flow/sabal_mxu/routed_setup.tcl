# ============================================================================
# routed_setup.tcl : routed top read for a clock or repair step
# ============================================================================

source [file join [file dirname [info script]] .. scripts top_clock.tcl]

set ::tile_views [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.lib \
                              fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.lib]
set ::tile_clock_files [dict create slow $::env(TILE_FINAL_DIR)/mxu_tile_SS.clock.txt \
                                    fast $::env(TILE_FINAL_DIR)/mxu_tile_FF.clock.txt]
set ::tile_pins [get_pins u_tile_?_?/clk]
set ::clock_tree_built 1
set block [ord::get_db_block]

# Extracted once and read for each scene, since a SPEF read once serves
# only the first
proc extract_both {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::timing_scenes {
    read_spef -corner $scene $spef
  }
}

set ::timing_scenes $::env(CORNERS)
define_process_corner -ext_model_index 0 X
extract_both ${::routed_step}_before

# The constraints are read again from the committed files on the extracted
# layout, since the port budgets' reference registers and their arrivals
# move from the tree stage to routing. Read from the tree stage's copy, the
# reset port's removal check stood 16.7 ps better than in sign-off. Hold is
# repaired here in both modes, as sign-off times them (modes.tcl), with the
# crossings' margin of post_cts.tcl.
set_mode func
read_sdc $::env(TOP_FUNC_SDC)
set_clock_uncertainty -hold [expr {8 + 25 - $::env(HOLD_SLACK_MARGIN)}] \
  [concat $::tile_pins [dict get [crossing_clock_pins] capture]]
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  lappend ::timing_scenes shift_$corner
}
set_mode func
foreach scene $::timing_scenes {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) ${::routed_step}_before.spef]
}

proc masters {} {
  set sizes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  return $sizes
}
