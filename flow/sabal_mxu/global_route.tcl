# ============================================================================
# global_route.tcl : both modes, and setup-only repair after the global route
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]

# The flow repairs setup and hold after the global route. Hold waits for the
# routed clock balance in clock_eco.tcl, so the repair here is setup only,
# and on the cells of failing paths alone, as after the tree. It moves no
# cells either. With cell moves, which took 105 cells off the supply rails
# that sag most, two gcell edges beside the Barrett lanes' adders stood a
# track over their capacity after the repair, where the first route had
# none (run r34f); without them no route of the stage overflows (run r34l).
proc ::repair_timing_helper {args} {
  repair_timing -setup -few_cells -skip_cell_moves -verbose {*}$args
}
