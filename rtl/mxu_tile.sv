// ============================================================================
// mxu_tile.sv : physical tile, one element of every accumulator
// ============================================================================

module mxu_tile
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out,
  input  logic                          in_acc,
  input  logic                          in_read,
  input  logic                          in_zero,
  input  logic                          in_load,
  input  logic [ENTRY_BITS-1:0]         in_entry,
  input  logic [RESIDUE_WIDTH-1:0]      in_a,
  input  logic [RESIDUE_WIDTH-1:0]      in_b,
  output logic [ENTRY_WIDTH-1:0]        out_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // S0 input registers
  // ==========================================================================

  logic                     s0_acc;
  logic                     s0_read;
  logic                     s0_zero;
  logic                     s0_load;
  logic [ENTRY_BITS-1:0]    s0_entry;
  logic [RESIDUE_WIDTH-1:0] s0_a;
  logic [RESIDUE_WIDTH-1:0] s0_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_acc  <= 1'b0;
      s0_read <= 1'b0;
      s0_zero <= 1'b0;
      s0_load <= 1'b0;
    end else begin
      s0_acc  <= in_acc;
      s0_read <= in_read;
      s0_zero <= in_zero;
      s0_load <= in_load;
    end
  end

  always_ff @(posedge clk) begin
    s0_entry <= in_entry;
    s0_a     <= in_a;
    s0_b     <= in_b;
  end

  // ==========================================================================
  // Modulus constants
  // ==========================================================================

  logic                     modulus_clk;
  logic [RESIDUE_WIDTH-1:0] q;
  logic [RESIDUE_WIDTH-1:0] qinv;

  mxu_clock_gate u_modulus_gate (
    .clk     (clk),
    .en      (s0_load),
    .test_en (scan_en),
    .gclk    (modulus_clk)
  );

  always_ff @(posedge modulus_clk) begin
    q    <= s0_a;
    qinv <= s0_b;
  end

  // ==========================================================================
  // Control pipeline, S1 to S8
  // ==========================================================================

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]      acc_pipe;
  logic [DEPTH-1:0]      read_pipe;
  logic [DEPTH-1:0]      zero_pipe;
  logic [DEPTH-1:0]      load_pipe;
  logic [ENTRY_BITS-1:0] entry_pipe [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_pipe  <= '0;
      read_pipe <= '0;
      zero_pipe <= '0;
      load_pipe <= '0;
    end else begin
      acc_pipe  <= {acc_pipe[DEPTH-2:0], s0_acc};
      read_pipe <= {read_pipe[DEPTH-2:0], s0_read};
      zero_pipe <= {zero_pipe[DEPTH-2:0], s0_zero};
      load_pipe <= {load_pipe[DEPTH-2:0], s0_load};
    end
  end

  always_ff @(posedge clk) begin
    entry_pipe[0] <= s0_entry;
    for (int s = 1; s < DEPTH; s++) begin
      entry_pipe[s] <= entry_pipe[s-1];
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [SUM_WIDTH-1:0] u;

  // Each multiply stage loads only behind an ACC, since the entries take U
  // for no other command
  mxu_montmul u_montmul (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable ({acc_pipe, s0_acc}),
    .a            (s0_a),
    .b            (s0_b),
    .q            (q),
    .qinv         (qinv),
    .u            (u)
  );

  mxu_accum u_accum (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .op_acc   (acc_pipe[DEPTH-1]),
    .op_read  (read_pipe[DEPTH-1]),
    .op_zero  (zero_pipe[DEPTH-1]),
    .op_load  (load_pipe[DEPTH-1]),
    .op_entry (entry_pipe[DEPTH-1]),
    .u        (u),
    .out_data (out_data)
  );

endmodule
