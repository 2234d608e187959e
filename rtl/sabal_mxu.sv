// ============================================================================
// sabal_mxu.sv : Sabal-MXU top level
// ============================================================================

module sabal_mxu
  import mxu_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Command
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [1:0]             cmd_op,
  input  logic [3:0]             cmd_tile,
  input  logic [1:0]             cmd_row,
  input  logic [5:0]             cmd_tag,
  output logic                   cmd_err,

  // Operands
  input  logic [127:0]           opa_data,
  input  logic [127:0]           opb_data,

  // Result
  output logic                   res_valid,
  output logic [127:0]           res_data,
  output logic [5:0]             res_tag,

  // Register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                core_rst_n;
  logic                                regs_rst_n;

  logic                                transfer_start;
  logic                                transfer_open;
  logic                                request_seen;
  logic                                core_idle;
  logic                                core_done;
  logic [31:0]                         staged_q;
  logic [31:0]                         staged_qinv;
  logic [15:0]                         staged_mu;
  logic                                staged_apply;
  logic [2:0]                          staged_clear;
  logic                                applied;
  logic [2:0]                          errors;
  logic [3:0]                          depth_tile;
  logic                                depth_multi;

  logic [3:0]                          tile_rst_n;
  logic                                tile_acc;
  logic [3:0]                          tile_read;
  logic                                tile_zero;
  logic                                tile_load;
  logic [ENTRY_BITS-1:0]               tile_entry;
  logic [3:0][31:0]                    tile_a;
  logic [3:0][31:0]                    tile_b;
  logic [3:0][3:0][ENTRY_WIDTH-1:0]    tile_data;

  logic                                read_valid;
  logic [1:0]                          read_row;
  logic [5:0]                          read_tag;
  logic [31:0]                         modulus_q;
  logic [15:0]                         modulus_mu;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  mxu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mxu_reset_sync u_regs_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (regs_rst_n)
  );

  // ==========================================================================
  // Register port and crossing
  // ==========================================================================

  mxu_regs u_regs (
    .reg_clk          (reg_clk),
    .rst_n            (regs_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .transfer_start   (transfer_start),
    .transfer_open    (transfer_open),
    .staged_q         (staged_q),
    .staged_qinv      (staged_qinv),
    .staged_mu        (staged_mu),
    .staged_apply     (staged_apply),
    .staged_clear     (staged_clear),
    .core_applied     (applied),
    .core_errors      (errors),
    .core_depth_tile  (depth_tile),
    .core_depth_multi (depth_multi)
  );

  mxu_handshake u_handshake (
    .reg_clk       (reg_clk),
    .reg_rst_n     (regs_rst_n),
    .start         (transfer_start),
    .transfer_open (transfer_open),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_idle     (core_idle),
    .core_done     (core_done),
    .request_seen  (request_seen)
  );

  // ==========================================================================
  // Command input and broadcast
  // ==========================================================================

  mxu_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_tile           (cmd_tile),
    .cmd_row            (cmd_row),
    .cmd_tag            (cmd_tag),
    .cmd_err            (cmd_err),
    .opa_data           (opa_data),
    .opb_data           (opb_data),
    .request_seen       (request_seen),
    .core_idle          (core_idle),
    .core_done          (core_done),
    .staged_q           (staged_q),
    .staged_qinv        (staged_qinv),
    .staged_mu          (staged_mu),
    .staged_apply       (staged_apply),
    .staged_clear       (staged_clear),
    .applied            (applied),
    .status_errors      (errors),
    .status_depth_tile  (depth_tile),
    .status_depth_multi (depth_multi),
    .tile_rst_n         (tile_rst_n),
    .tile_acc           (tile_acc),
    .tile_read          (tile_read),
    .tile_zero          (tile_zero),
    .tile_load          (tile_load),
    .tile_entry         (tile_entry),
    .tile_a             (tile_a),
    .tile_b             (tile_b),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_tag           (read_tag),
    .modulus_q          (modulus_q),
    .modulus_mu         (modulus_mu)
  );

  // ==========================================================================
  // Tile array
  // ==========================================================================

  mxu_tile u_tile_0_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[0]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[0]),
    .in_b     (tile_b[0]),
    .out_data (tile_data[0][0])
  );

  mxu_tile u_tile_0_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[0]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[0]),
    .in_b     (tile_b[1]),
    .out_data (tile_data[0][1])
  );

  mxu_tile u_tile_0_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[0]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[0]),
    .in_b     (tile_b[2]),
    .out_data (tile_data[0][2])
  );

  mxu_tile u_tile_0_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[0]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[0]),
    .in_b     (tile_b[3]),
    .out_data (tile_data[0][3])
  );

  mxu_tile u_tile_1_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[1]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[1]),
    .in_b     (tile_b[0]),
    .out_data (tile_data[1][0])
  );

  mxu_tile u_tile_1_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[1]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[1]),
    .in_b     (tile_b[1]),
    .out_data (tile_data[1][1])
  );

  mxu_tile u_tile_1_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[1]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[1]),
    .in_b     (tile_b[2]),
    .out_data (tile_data[1][2])
  );

  mxu_tile u_tile_1_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[1]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[1]),
    .in_b     (tile_b[3]),
    .out_data (tile_data[1][3])
  );

  mxu_tile u_tile_2_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[2]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[2]),
    .in_b     (tile_b[0]),
    .out_data (tile_data[2][0])
  );

  mxu_tile u_tile_2_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[2]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[2]),
    .in_b     (tile_b[1]),
    .out_data (tile_data[2][1])
  );

  mxu_tile u_tile_2_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[2]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[2]),
    .in_b     (tile_b[2]),
    .out_data (tile_data[2][2])
  );

  mxu_tile u_tile_2_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[2]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[2]),
    .in_b     (tile_b[3]),
    .out_data (tile_data[2][3])
  );

  mxu_tile u_tile_3_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[3]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[3]),
    .in_b     (tile_b[0]),
    .out_data (tile_data[3][0])
  );

  mxu_tile u_tile_3_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[3]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[3]),
    .in_b     (tile_b[1]),
    .out_data (tile_data[3][1])
  );

  mxu_tile u_tile_3_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[3]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[3]),
    .in_b     (tile_b[2]),
    .out_data (tile_data[3][2])
  );

  mxu_tile u_tile_3_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .scan_en  (scan_en),
    .scan_in  (2'b00),
    .scan_out (),
    .in_acc   (tile_acc),
    .in_read  (tile_read[3]),
    .in_zero  (tile_zero),
    .in_load  (tile_load),
    .in_entry (tile_entry),
    .in_a     (tile_a[3]),
    .in_b     (tile_b[3]),
    .out_data (tile_data[3][3])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  mxu_readout u_readout (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_row   (read_row),
    .read_tag   (read_tag),
    .load       (tile_load),
    .load_q     (modulus_q),
    .load_mu    (modulus_mu),
    .tile_data  (tile_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_tag    (res_tag)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset gating of the handshake outputs
  // ==========================================================================

  cmd_ready_low_in_reset : assert property (@(posedge clk) !rst_n |-> !cmd_ready);

  reg_ack_low_in_reset : assert property (@(posedge reg_clk) !reg_rst_n |-> !reg_ack);

endmodule
