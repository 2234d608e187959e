// ============================================================================
// scan_shift_top_tb.sv : shift through every scan chain of sabal_mxu
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  import mxu_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;

  // Functional inputs stay unknown, because no flop may depend on them in shift
  logic               clk;
  logic               rst_n     = 1'b1;
  logic               reg_rst_n = 1'b1;
  logic               scan_en;
  logic               scan_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  logic               cmd_valid;
  wire                cmd_ready;
  logic [1:0]         cmd_op;
  logic [3:0]         cmd_tile;
  logic [1:0]         cmd_row;
  logic [5:0]         cmd_tag;
  wire                cmd_err;
  logic [127:0]       opa_data;
  logic [127:0]       opb_data;
  wire                res_valid;
  wire  [127:0]       res_data;
  wire  [5:0]         res_tag;
  logic               reg_req;
  logic               reg_we;
  logic [3:0]         reg_addr;
  logic [31:0]        reg_wdata;
  wire                reg_ack;
  wire  [31:0]        reg_rdata;

  // Chains pass between the clk and reg_clk flops, so in shift both clocks
  // come from the one tester clock at the same phase
  sabal_mxu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_op    (cmd_op),
    .cmd_tile  (cmd_tile),
    .cmd_row   (cmd_row),
    .cmd_tag   (cmd_tag),
    .cmd_err   (cmd_err),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .reg_clk   (clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
