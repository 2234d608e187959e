# ============================================================================
# stages.tcl : interfaces and pipeline stages of the top by register
# ============================================================================

# ============================================================================
# Interfaces and crossings
# ============================================================================

set top_stages {
  {"scan chains"                      *                      */SI}
  {"scan chains"                      *                      scan_out*}
  {"crossing clk to reg_clk"          *                      *                           {clk reg_clk}}
  {"crossing reg_clk to clk"          *                      *                           {reg_clk clk}}
  {"register port"                    *                      *                           {reg_clk reg_clk}}
  {"asynchronous resets"              rst_n                  *}
  {"asynchronous resets"              reg_rst_n              *}
  {"P0 gate enables, cmd_valid"       cmd_valid              u_ingress.u_command_gate*}
  {"P0 gate enables, cmd_valid"       cmd_valid              u_ingress.g_operand*}
  {"operands in, opa/opb to P0"       {op[ab]_data*}         *}
  {"command in, cmd_* to P0"          {cmd_*}                *}
  {"cmd_ready and cmd_err out"        *                      cmd_ready}
  {"cmd_ready and cmd_err out"        *                      cmd_err}
  {"results out, R4 to res_*"         *                      {res_*}}
  {"P1 to S0 broadcast"               *                      u_tile_*/in_*}
  {"P1 to S0 broadcast"               *                      u_tile_*/rst_n}
  {"P1 to S0 broadcast"               u_ingress.*            u_tile_*}
  {"S11 to R0 readout"                u_tile_*               u_readout.*}
  {"reset synchronizer outputs"       u_core_reset_sync.*    *}
  {"reset synchronizer outputs"       u_regs_reset_sync.*    *}
}

# ============================================================================
# Pipeline stages
# ============================================================================

lappend top_stages \
  {"P1 broadcast gate enables"        *                      u_ingress.u_broadcast_gate*} \
  {"P1 broadcast gate enables"        *                      u_ingress.g_lane*} \
  {"P1 decode and broadcast"          *                      u_ingress.tile_*} \
  {"P1 decode and broadcast"          *                      u_ingress.read_*} \
  {"P1 decode and broadcast"          *                      u_ingress.cmd_err*} \
  {"P1 depth guard"                   *                      u_ingress.u_depth_guard*} \
  {"P1 errors and depth log"          *                      u_ingress.errors*} \
  {"P1 errors and depth log"          *                      u_ingress.depth_*} \
  {"P0 command registers"             *                      {u_ingress.*_p0*}} \
  {"transfer sequencing"              *                      u_ingress.*} \
  {"R1 to R3 lane gate enables"       *                      u_readout.u_barrett_*.g_stage_gate*} \
  {"R4 and modulus gate enables"      *                      u_readout.u_result_gate*} \
  {"R4 and modulus gate enables"      *                      u_readout.g_modulus*} \
  {"R0 row select"                    *                      u_readout.selected*} \
  {"R0 row decode"                    *                      u_readout.row_select*} \
  {"modulus copy into R1 to R3"       u_readout.mu_held*     u_readout.u_barrett_*} \
  {"modulus copy into R1 to R3"       u_readout.q_*          u_readout.u_barrett_*} \
  {"R1 quotient estimate"             *                      u_readout.u_barrett_*.qhat*} \
  {"R1 quotient estimate"             *                      u_readout.u_barrett_*.x_low*} \
  {"R2 multiply-subtract"             *                      u_readout.u_barrett_*.partial_*} \
  {"R3 remainder and correction"      *                      u_readout.u_barrett_*.result*} \
  {"R4 result register"               *                      u_readout.res_*} \
  {"readout pipes and modulus copy"   *                      u_readout.*}

# ============================================================================
# Tile stages
# ============================================================================

# Inside the tiles, which only flat timing of both levels sees
source [file join [file dirname [info script]] .. mxu_tile stages.tcl]
set tile_stages $stages
set stages $top_stages
foreach stage $tile_stages {
  lassign $stage name launch capture
  if {$launch eq "*"} {
    lappend stages [list "tile $name" * u_tile_*/$capture]
  }
}
