// ============================================================================
// mxu_barrett.sv : one lane of Barrett reduction
// ============================================================================

module mxu_barrett (
  input  logic        clk,
  input  logic [43:0] x,
  input  logic [31:0] q,
  input  logic [32:0] q_negated,
  input  logic [15:0] mu,
  output logic [31:0] result
);

  // x and one row per bit of qhat, reduced by 3:2 compressors to two rows
  localparam int ROWS   = 16;
  localparam int LEVELS = 6;

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic [30:0] estimate;
  logic [14:0] qhat;
  logic [32:0] x_low;
  logic [32:0] tree [LEVELS+1][ROWS];
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic [32:0] remainder;
  logic [33:0] minus_q;
  logic [33:0] minus_2q;

  // ==========================================================================
  // R1 quotient estimate
  // ==========================================================================

  assign estimate = x[43:29] * mu;

  always_ff @(posedge clk) begin
    qhat  <= estimate[30:16];
    x_low <= x[32:0];
  end

  // ==========================================================================
  // R2 x - qhat*q, mod 2^33, in carry-save form
  // ==========================================================================

  // The final carry-propagate add is left to R3, because the full
  // multiply-subtract does not fit one cycle with margin. Adding qhat times
  // (-q mod 2^33) gives the same sum mod 2^33 as subtracting qhat*q.
  assign tree[0][0] = x_low;

  for (genvar k = 0; k < 15; k++) begin : g_product_row
    assign tree[0][k+1] = qhat[k] ? (q_negated << k) : 33'd0;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [32:0] a;
      logic [32:0] b;
      logic [32:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];

      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end
  end

  always_ff @(posedge clk) begin
    partial_sum   <= tree[LEVELS][0];
    partial_carry <= tree[LEVELS][1];
  end

  // ==========================================================================
  // R3 remainder and correction
  // ==========================================================================

  // Both subtractions are formed side by side. The remainder is at least 2q
  // exactly when the second of two sequential subtractions would be taken.
  assign remainder = partial_sum + partial_carry;
  assign minus_q   = {1'b0, remainder} - {2'b00, q};
  assign minus_2q  = {1'b0, remainder} - {1'b0, q, 1'b0};

  always_ff @(posedge clk) begin
    if (!minus_2q[33]) begin
      result <= minus_2q[31:0];
    end else if (!minus_q[33]) begin
      result <= minus_q[31:0];
    end else begin
      result <= remainder[31:0];
    end
  end

endmodule
