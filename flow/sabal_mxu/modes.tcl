# ============================================================================
# modes.tcl : func and shift modes for repair once the tree stands
# ============================================================================

# Sign-off times scan shift in a mode of its own, in which clk and reg_clk
# come from the tester at one phase. Repair sees that mode as well, at both
# corners, so that hold is also met on the scan hops between the two clock
# domains and from the reset ports into their synchronizers.
#
# The first mode named replaces mode default and drops its constraints, so
# func is named first and its constraints are read again: the committed
# ones right after the tree, and from then on those the tree stage wrote.
if {[info exists ::clock_tree_built]} {
  set func_sdc $::env(TOP_FUNC_SDC)
} else {
  set ::clock_tree_built 1
  set func_sdc [file join $::env(RESULTS_DIR) 4_cts.sdc]
}

set_mode func
read_sdc $func_sdc

read_sdc -mode shift $::env(TOP_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func
