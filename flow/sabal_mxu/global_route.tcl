# ============================================================================
# global_route.tcl : both modes, and setup-only repair after the global route
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]

# The flow repairs setup and hold after the global route. Hold waits for the
# routed clock balance in clock_eco.tcl, so the repair here is setup only,
# and on the cells of failing paths alone, as after the tree.
proc ::repair_timing_helper {args} {
  repair_timing -setup -few_cells -verbose {*}$args
}
