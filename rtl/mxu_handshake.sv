// ============================================================================
// mxu_handshake.sv : four-phase transfer between reg_clk and clk
// ============================================================================

module mxu_handshake (
  // Register port side
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic start,
  output logic transfer_open,

  // Core side
  input  logic clk,
  input  logic rst_n,
  input  logic core_idle,
  input  logic core_done,
  output logic request_seen
);

  logic request;
  logic request_out;
  logic request_core;
  logic acknowledge;
  logic acknowledge_reg;
  logic engaged;
  logic engaged_reg;

  // ==========================================================================
  // Register port side
  // ==========================================================================

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_reg) begin
      request <= 1'b0;
    end
  end

  mxu_sync u_sync_acknowledge (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_reg)
  );

  mxu_sync u_sync_engaged (
    .clk (reg_clk),
    .d   (engaged),
    .q   (engaged_reg)
  );

  // A register-port reset drops the request while the core may still be
  // draining for it. The engaged level keeps the transfer open until the core
  // has finished, so a new request cannot start and then be closed by the
  // acknowledge of the old one.
  assign transfer_open = request | acknowledge_reg | engaged_reg;

  // The register-port reset asserts at once, but the request register only
  // clears at a reg_clk edge. Gating it here keeps a request that powers up
  // high from reaching the core before reg_clk has run.
  assign request_out = request & reg_rst_n;

  // ==========================================================================
  // Core side
  // ==========================================================================

  mxu_sync u_sync_request (
    .clk (clk),
    .d   (request_out),
    .q   (request_core)
  );

  assign request_seen = rst_n & request_core & ~acknowledge & core_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (core_done) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // From the copy until the acknowledge falls. In a core reset it follows
  // the synchronized request, because the core takes a request that is still
  // high again after the reset, and the register side must not see the level
  // fall before that repeated operation has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= request_core;
    end else if (request_seen) begin
      engaged <= 1'b1;
    end else if (core_idle && !request_core) begin
      engaged <= 1'b0;
    end
  end

endmodule
