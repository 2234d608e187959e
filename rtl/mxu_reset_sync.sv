// ============================================================================
// mxu_reset_sync.sv : reset synchronizer on kit set/reset flops
// ============================================================================

module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // The cell's output is QN. The port resets the first flop's state and sets
  // the second's, so second_qn is low at once and rises on the second edge
  // after the port rises, with no inverter on the way out.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : second_qn;

endmodule
