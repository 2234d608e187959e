# ============================================================================
# handoff_views.tcl : abstract or netlist with supplies of a level
# ============================================================================

read_db $::env(DB_FILE)

# ============================================================================
# Abstract
# ============================================================================

# Every layer in use is blocked over the whole die, under the pins too, as in
# the tile's abstract. The grid makes its M9 straps the supply pins, so the
# bumps land on pins with nothing added here.
if {[info exists ::env(LEF_VIEW)]} {
  foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      utl::error FLW 985 "The block has no $net pin shapes for the abstract"
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
}

# ============================================================================
# Netlist with supplies
# ============================================================================

# Taps, decaps and fillers stay in, so that the netlist holds every cell of
# the layout for LVS
if {[info exists ::env(PG_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(PG_NETLIST)
}
