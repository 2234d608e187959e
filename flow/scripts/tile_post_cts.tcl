# ============================================================================
# tile_post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean arrival at the registers, which the
# constraints find only once they know the tree stands
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
