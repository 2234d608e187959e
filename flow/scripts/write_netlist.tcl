# ============================================================================
# write_netlist.tcl : a saved database as a gate-level netlist
# ============================================================================

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
