// ============================================================================
// mxu_montmul.sv : pipelined Montgomery product, stages S1 to S9
// ============================================================================

module mxu_montmul
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [9:1]               stage_enable,
  input  logic [RESIDUE_WIDTH-1:0] a,
  input  logic [RESIDUE_WIDTH-1:0] b,
  input  logic [RESIDUE_WIDTH-1:0] q,
  input  logic [RESIDUE_WIDTH-1:0] qinv,
  output logic [SUM_WIDTH-1:0]     u
);

  // Each multiply takes three stages. The first reduces its radix-4 Booth
  // rows to a sum and a carry row, and the other two share the
  // carry-propagate add, low half first.
  localparam int W  = RESIDUE_WIDTH;
  localparam int H  = W / 2;
  localparam int TW = 2 * W;
  localparam int UW = 2 * W + 1;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [9:1] stage_clk;

  for (genvar s = 1; s <= 9; s++) begin : g_stage_gate
    mxu_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_enable[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // ==========================================================================
  // T = a * b
  // ==========================================================================

  // S1 partial products to two rows
  logic [TW-1:0] t_sum;
  logic [TW-1:0] t_carry;

  mxu_booth_tree #(
    .WIDTH  (TW),
    .ADDEND (0)
  ) u_t_tree (
    .multiplicand (a),
    .multiplier   (b),
    .addend       ('0),
    .sum          (t_sum),
    .carry        (t_carry)
  );

  logic [TW-1:0] s1_t_sum;
  logic [TW-1:1] s1_t_carry;

  always_ff @(posedge stage_clk[1]) begin
    s1_t_sum   <= t_sum;
    s1_t_carry <= t_carry[TW-1:1];
  end

  // S2 low half of the add
  logic [W:0]    t_low_total;
  logic [W-1:0]  s2_t_low;
  logic          s2_t_low_carry;
  logic [W-1:0]  s2_t_sum_high;
  logic [W-1:0]  s2_t_carry_high;

  assign t_low_total = s1_t_sum[W-1:0] + {s1_t_carry[W-1:1], 1'b0};

  always_ff @(posedge stage_clk[2]) begin
    s2_t_low        <= t_low_total[W-1:0];
    s2_t_low_carry  <= t_low_total[W];
    s2_t_sum_high   <= s1_t_sum[TW-1:W];
    s2_t_carry_high <= s1_t_carry[TW-1:W];
  end

  // S3 high half, rounded up when the low half is not zero. For 32-bit
  // operands T_hi is at most 2^32 - 2, so the rounded value still fits.
  logic [W-1:0] s3_t_low;
  logic [W-1:0] s3_t_high;

  always_ff @(posedge stage_clk[3]) begin
    s3_t_low  <= s2_t_low;
    s3_t_high <= s2_t_sum_high + s2_t_carry_high + W'(s2_t_low_carry) + W'(s2_t_low != '0);
  end

  // ==========================================================================
  // m = T_lo * q' mod 2^32
  // ==========================================================================

  // S4 partial products below bit 32 to two rows
  logic [W-1:0] m_sum;
  logic [W-1:0] m_carry;

  mxu_booth_tree #(
    .WIDTH  (W),
    .ADDEND (0)
  ) u_m_tree (
    .multiplicand (s3_t_low),
    .multiplier   (qinv),
    .addend       ('0),
    .sum          (m_sum),
    .carry        (m_carry)
  );

  logic [W-1:0] s4_m_sum;
  logic [W-1:1] s4_m_carry;
  logic [W-1:0] s4_t_high;

  always_ff @(posedge stage_clk[4]) begin
    s4_m_sum   <= m_sum;
    s4_m_carry <= m_carry[W-1:1];
    s4_t_high  <= s3_t_high;
  end

  // S5 low half of the add
  logic [H:0]   m_low_total;
  logic [H-1:0] s5_m_low;
  logic         s5_m_low_carry;
  logic [H-1:0] s5_m_sum_high;
  logic [H-1:0] s5_m_carry_high;
  logic [W-1:0] s5_t_high;

  assign m_low_total = s4_m_sum[H-1:0] + {s4_m_carry[H-1:1], 1'b0};

  always_ff @(posedge stage_clk[5]) begin
    s5_m_low        <= m_low_total[H-1:0];
    s5_m_low_carry  <= m_low_total[H];
    s5_m_sum_high   <= s4_m_sum[W-1:H];
    s5_m_carry_high <= s4_m_carry[W-1:H];
    s5_t_high       <= s4_t_high;
  end

  // S6 high half
  logic [W-1:0] s6_m;
  logic [W-1:0] s6_t_high;

  always_ff @(posedge stage_clk[6]) begin
    s6_m      <= {s5_m_sum_high + s5_m_carry_high + H'(s5_m_low_carry), s5_m_low};
    s6_t_high <= s5_t_high;
  end

  // ==========================================================================
  // U = (m * q + rounded T_hi * 2^32) >> 32
  // ==========================================================================

  // S7 partial products and T_hi to two rows
  logic [UW-1:0] u_sum;
  logic [UW-1:0] u_carry;

  mxu_booth_tree #(
    .WIDTH  (UW),
    .ADDEND (1)
  ) u_u_tree (
    .multiplicand (s6_m),
    .multiplier   (q),
    .addend       (UW'(s6_t_high) << W),
    .sum          (u_sum),
    .carry        (u_carry)
  );

  logic [UW-1:0] s7_u_sum;
  logic [UW-1:1] s7_u_carry;

  always_ff @(posedge stage_clk[7]) begin
    s7_u_sum   <= u_sum;
    s7_u_carry <= u_carry[UW-1:1];
  end

  // S8 carry out of the low half, which is all that U needs of it
  logic [W:0]    u_low_total;
  logic          s8_u_low_carry;
  logic [UW-1:W] s8_u_sum_high;
  logic [UW-1:W] s8_u_carry_high;

  assign u_low_total = s7_u_sum[W-1:0] + {s7_u_carry[W-1:1], 1'b0};

  always_ff @(posedge stage_clk[8]) begin
    s8_u_low_carry  <= u_low_total[W];
    s8_u_sum_high   <= s7_u_sum[UW-1:W];
    s8_u_carry_high <= s7_u_carry[UW-1:W];
  end

  // S9 high half
  always_ff @(posedge stage_clk[9]) begin
    u <= s8_u_sum_high + s8_u_carry_high + SUM_WIDTH'(s8_u_low_carry);
  end

endmodule
