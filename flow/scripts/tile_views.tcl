# ============================================================================
# tile_views.tcl : abstract or timing view of the tile
# ============================================================================

if {[info exists ::env(LIB_FILES)]} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(DB_FILE)

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the tile uses is blocked over the whole die, pins aside
if {[info exists ::env(LEF_VIEW)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
}

# ============================================================================
# Timing view
# ============================================================================

if {[info exists ::env(LIB_VIEW)]} {
  # Parasitics come first, since the port budgets in the constraints are
  # measured on the clock tree as it is loaded. The extraction is written out
  # and read back, because the router's timer annotates only a SPEF file.
  if {$::env(PARASITICS) eq "extraction"} {
    set parasitics [file rootname $::env(LIB_VIEW)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $parasitics
    read_spef $parasitics
    set ::clock_tree_built 1
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  read_sdc $::env(SDC_FILE)

  write_timing_model -library_name $::env(VIEW_NAME) $::env(LIB_VIEW)
}
