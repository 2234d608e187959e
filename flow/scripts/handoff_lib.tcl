# ============================================================================
# handoff_lib.tcl : timing model of a routed block at one corner
# ============================================================================

# Timer settings of the session, so that the model follows sign-off's timer
if {[info exists ::env(TIMING_HOOK)]} {
  source $::env(TIMING_HOOK)
}

# One corner a session, so that no model can take another corner's delays
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

write_timing_model -library_name $::env(MODEL_NAME) $::env(LIB_FILE)
