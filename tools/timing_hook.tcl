# ============================================================================
# timing_hook.tcl : router timing set like the open timer
# ============================================================================

# laypnr times two inputs of one cell that share a net as switching together,
# where OpenSTA, which sign-off runs, times them apart. On the routed top
# that moved port slacks by up to 14 ps, so the hand-off models and their
# check switch it off and agree with sign-off's timer within 0.2 ps.
set ::sta_joint_inputs 0
