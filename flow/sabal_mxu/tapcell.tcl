# ============================================================================
# tapcell.tcl : row cuts round the tiles, taps and end caps
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# The kit's tap cell also serves as end cap, so every row piece in a channel
# has a tap at both ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [plan::microns $plan::halo_x] \
  -halo_width_y [plan::microns $plan::halo_y]
