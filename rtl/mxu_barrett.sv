// ============================================================================
// mxu_barrett.sv : one lane of Barrett reduction
// ============================================================================

module mxu_barrett (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:1]  stage_enable,
  input  logic [43:0] x,
  input  logic [31:0] q,
  input  logic [32:0] q_negated,
  input  logic [32:0] q_negated_triple,
  input  logic [15:0] mu,
  input  logic [17:0] mu_triple,
  output logic [31:0] result
);

  // Both multiplies take their variable operand two bits at a time and pick
  // 0, 1, 2 or 3 times the constant, whose triple is formed at LOAD
  localparam int DIGITS          = 8;
  localparam int ESTIMATE_ROWS   = DIGITS;
  localparam int ESTIMATE_LEVELS = 4;
  localparam int PRODUCT_ROWS    = DIGITS + 1;
  localparam int PRODUCT_LEVELS  = 4;

  // Rows left after some levels of 3:2 compressors
  function automatic int rows_at(int rows, int level);
    int left;
    left = rows;
    for (int l = 0; l < level; l++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic logic [32:0] majority(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [14:0] x_high;
  logic [30:0] estimate_tree [ESTIMATE_LEVELS+1][ESTIMATE_ROWS];
  logic [30:0] estimate;
  logic [14:0] qhat;
  logic [32:0] x_low;
  logic [32:0] product_tree [PRODUCT_LEVELS+1][PRODUCT_ROWS];
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic [32:0] q_inverted;
  logic [32:0] double_q_inverted;
  logic [32:0] minus_q_sum;
  logic [33:0] minus_q_carry;
  logic [32:0] minus_2q_sum;
  logic [33:0] minus_2q_carry;
  logic [33:0] remainder;
  logic [34:0] minus_q;
  logic [34:0] minus_2q;
  logic        at_least_q;
  logic        at_least_2q;
  logic [3:1]  stage_clk;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  for (genvar s = 1; s <= 3; s++) begin : g_stage_gate
    mxu_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_enable[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // ==========================================================================
  // R1 quotient estimate
  // ==========================================================================

  assign x_high = x[43:29];

  for (genvar k = 0; k < DIGITS; k++) begin : g_estimate_row
    logic [1:0]  digit;
    logic [17:0] multiple;

    assign digit = 2'(x_high >> (2 * k));

    always_comb begin
      case (digit)
        2'd0:    multiple = '0;
        2'd1:    multiple = 18'(mu);
        2'd2:    multiple = 18'(mu) << 1;
        default: multiple = mu_triple;
      endcase
    end

    assign estimate_tree[0][k] = 31'(multiple) << (2 * k);
  end

  for (genvar l = 0; l < ESTIMATE_LEVELS; l++) begin : g_estimate_level
    localparam int INPUTS = rows_at(ESTIMATE_ROWS, l);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [30:0] a;
      logic [30:0] b;
      logic [30:0] c;

      assign a = estimate_tree[l][3*g];
      assign b = estimate_tree[l][3*g+1];
      assign c = estimate_tree[l][3*g+2];

      assign estimate_tree[l+1][2*g]   = a ^ b ^ c;
      assign estimate_tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign estimate_tree[l+1][r-GROUPS] = estimate_tree[l][r];
    end
  end

  assign estimate = estimate_tree[ESTIMATE_LEVELS][0] + estimate_tree[ESTIMATE_LEVELS][1];

  always_ff @(posedge stage_clk[1]) begin
    qhat  <= estimate[30:16];
    x_low <= x[32:0];
  end

  // ==========================================================================
  // R2 x - qhat*q, mod 2^33, in carry-save form
  // ==========================================================================

  // The final carry-propagate add is left to R3. Adding qhat times
  // (-q mod 2^33) gives the same sum mod 2^33 as subtracting qhat*q.
  assign product_tree[0][DIGITS] = x_low;

  for (genvar k = 0; k < DIGITS; k++) begin : g_product_row
    logic [1:0]  digit;
    logic [32:0] multiple;

    assign digit = 2'(qhat >> (2 * k));

    always_comb begin
      case (digit)
        2'd0:    multiple = '0;
        2'd1:    multiple = q_negated;
        2'd2:    multiple = q_negated << 1;
        default: multiple = q_negated_triple;
      endcase
    end

    assign product_tree[0][k] = multiple << (2 * k);
  end

  for (genvar l = 0; l < PRODUCT_LEVELS; l++) begin : g_product_level
    localparam int INPUTS = rows_at(PRODUCT_ROWS, l);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [32:0] a;
      logic [32:0] b;
      logic [32:0] c;

      assign a = product_tree[l][3*g];
      assign b = product_tree[l][3*g+1];
      assign c = product_tree[l][3*g+2];

      assign product_tree[l+1][2*g]   = a ^ b ^ c;
      assign product_tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign product_tree[l+1][r-GROUPS] = product_tree[l][r];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    partial_sum   <= product_tree[PRODUCT_LEVELS][0];
    partial_carry <= product_tree[PRODUCT_LEVELS][1];
  end

  // ==========================================================================
  // R3 remainder and correction
  // ==========================================================================

  // r = (s + c) mod 2^33, r - q and r - 2q are added side by side, each
  // difference as s + c + ~k + 1 through one 3:2 compressor. The result must
  // match two sequential subtractions for every constant, and wrong constants
  // can give any 33-bit r and 32-bit q, so bit 32 of a 33-bit difference is
  // no sign. Bits 34:33 of s + c + ~k + 1 count the wrap of s + c plus one
  // for r >= k, so r >= k is bit 33 of that sum XOR bit 33 of s + c.
  assign q_inverted        = ~{1'b0, q};
  assign double_q_inverted = ~{q, 1'b0};

  assign minus_q_sum    = partial_sum ^ partial_carry ^ q_inverted;
  assign minus_q_carry  = {majority(partial_sum, partial_carry, q_inverted), 1'b1};
  assign minus_2q_sum   = partial_sum ^ partial_carry ^ double_q_inverted;
  assign minus_2q_carry = {majority(partial_sum, partial_carry, double_q_inverted), 1'b1};

  assign remainder = 34'(partial_sum) + 34'(partial_carry);
  assign minus_q   = 35'(minus_q_sum) + 35'(minus_q_carry);
  assign minus_2q  = 35'(minus_2q_sum) + 35'(minus_2q_carry);

  assign at_least_q  = minus_q[33] ^ remainder[33];
  assign at_least_2q = minus_2q[33] ^ remainder[33];

  always_ff @(posedge stage_clk[3]) begin
    if (at_least_2q) begin
      result <= minus_2q[31:0];
    end else if (at_least_q) begin
      result <= minus_q[31:0];
    end else begin
      result <= remainder[31:0];
    end
  end

endmodule
