# ============================================================================
# place_repair.tcl : setup repair of the top before legalization
# ============================================================================

# The crossings into and out of the tiles run up to 350 um through the
# channels, and repair_design buffers them for slew alone. A setup pass sizes
# and places those repeaters before detailed placement legalizes them.
estimate_parasitics -placement
repair_timing_helper -setup
