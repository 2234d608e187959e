# ============================================================================
# stages.tcl : pipeline stages of the tile by register
# ============================================================================

set stages {
  {"scan chains"                      *                      */SI}
  {"scan chains"                      *                      scan_out*}
  {"S0 ports to input registers"      {in_*}                 *}
  {"synchronous reset"                rst_n                  *}
  {"S1 to S9 stage gate enables"      *                      u_montmul.g_stage_gate*}
  {"S1 T Booth rows to two"          *                      u_montmul.s1_*}
  {"S2 T low-half add"               *                      u_montmul.s2_*}
  {"S3 T high-half add, rounding"    *                      u_montmul.s3_*}
  {"S4 m Booth rows to two"          *                      u_montmul.s4_*}
  {"S5 m low-half add"               *                      u_montmul.s5_*}
  {"S6 m high-half add"              *                      u_montmul.s6_*}
  {"S7 U Booth rows to two"          *                      u_montmul.s7_*}
  {"S8 U low-half carry"             *                      u_montmul.s8_*}
  {"S9 U high-half add"              *                      {u_montmul.u\[*}}
  {"S9 entry enables and controls"    *                      u_accum.s9_*}
  {"S10 entry clock gates"            *                      u_accum.g_entry*.u_gate*}
  {"S10 accumulate loop"              *                      u_accum.g_entry*}
  {"S10 read register"                *                      u_accum.read_data*}
  {"S10 read register"                *                      u_accum.u_read_gate*}
  {"S10 read register"                *                      u_accum.s10_read*}
  {"S11 output register"              *                      u_accum.out_data*}
  {"S11 output register"              *                      u_accum.u_out_gate*}
  {"S11 output to ports"              *                      {out_data*}}
  {"modulus registers q and q'"       *                      {q\[*}}
  {"modulus registers q and q'"       *                      qinv*}
  {"modulus registers q and q'"       *                      u_modulus_gate*}
  {"control pipeline"                 *                      *_pipe*}
}
