// ============================================================================
// mxu_montmul.sv : pipelined Montgomery product, stages S1 to S9
// ============================================================================

module mxu_montmul
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic [RESIDUE_WIDTH-1:0] a,
  input  logic [RESIDUE_WIDTH-1:0] b,
  input  logic [RESIDUE_WIDTH-1:0] q,
  input  logic [RESIDUE_WIDTH-1:0] qinv,
  output logic [SUM_WIDTH-1:0]     u
);

  // Each multiply splits its second operand into bytes. The byte products
  // are summed to carry-save in the middle stage, and the carry vectors are
  // registered only over the columns where a carry can occur.
  localparam int W  = RESIDUE_WIDTH;
  localparam int D  = 8;
  localparam int N  = W / D;
  localparam int PW = W + D;
  localparam int TW = 2 * W;
  localparam int UW = 2 * W + 1;

  localparam int T_CARRY_LOW  = 10;
  localparam int T_CARRY_HIGH = 56;
  localparam int M_CARRY_LOW  = 10;
  localparam int U_CARRY_LOW  = 11;

  // ==========================================================================
  // T = a * b
  // ==========================================================================

  // S1 byte products
  logic [PW-1:0] s1_t_part [N];

  always_ff @(posedge clk) begin
    for (int j = 0; j < N; j++) begin
      s1_t_part[j] <= a * b[D*j +: D];
    end
  end

  // S2 carry-save, four rows to two
  logic [TW-1:0] t_row [N];
  logic [TW-1:0] t_first_majority;
  logic [TW-1:0] t_first_sum;
  logic [TW-1:0] t_first_carry;
  logic [TW-1:0] t_second_majority;
  logic [TW-1:0] t_second_sum;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      t_row[j] = TW'(s1_t_part[j]) << (D * j);
    end
  end

  assign t_first_majority  = (t_row[0] & t_row[1]) | (t_row[0] & t_row[2]) | (t_row[1] & t_row[2]);
  assign t_first_sum       = t_row[0] ^ t_row[1] ^ t_row[2];
  assign t_first_carry     = t_first_majority << 1;
  assign t_second_majority = (t_first_sum & t_first_carry) | (t_first_sum & t_row[3]) | (t_first_carry & t_row[3]);
  assign t_second_sum      = t_first_sum ^ t_first_carry ^ t_row[3];

  logic [TW-1:0]                     s2_t_sum;
  logic [T_CARRY_HIGH:T_CARRY_LOW]   s2_t_carry;

  always_ff @(posedge clk) begin
    s2_t_sum   <= t_second_sum;
    s2_t_carry <= t_second_majority[T_CARRY_HIGH-1:T_CARRY_LOW-1];
  end

  // S3 carry-propagate add
  logic [TW-1:0] s3_t;

  always_ff @(posedge clk) begin
    s3_t <= s2_t_sum + (TW'(s2_t_carry) << T_CARRY_LOW);
  end

  // ==========================================================================
  // m = T_lo * q' mod 2^32, with the rounded high half of T beside it
  // ==========================================================================

  // S4 byte products, each kept only below bit 32 of its row
  logic [W-1:0]     t_low;
  logic [W-1:0]     s4_m_part0;
  logic [W-D-1:0]   s4_m_part1;
  logic [W-2*D-1:0] s4_m_part2;
  logic [W-3*D-1:0] s4_m_part3;
  logic [W-1:0]     s4_t_high;

  assign t_low = s3_t[W-1:0];

  // The low-half carry (T_lo != 0) is added to T_hi here. For 32-bit
  // operands T_hi is at most 2^32 - 2, so the sum still fits 32 bits.
  always_ff @(posedge clk) begin
    s4_m_part0 <= t_low * qinv[D-1:0];
    s4_m_part1 <= t_low[W-D-1:0] * qinv[2*D-1:D];
    s4_m_part2 <= t_low[W-2*D-1:0] * qinv[3*D-1:2*D];
    s4_m_part3 <= t_low[W-3*D-1:0] * qinv[4*D-1:3*D];
    s4_t_high  <= s3_t[TW-1:W] + W'(t_low != '0);
  end

  // S5 carry-save, four rows to two
  logic [W-1:0] m_row [N];
  logic [W-1:0] m_first_majority;
  logic [W-1:0] m_first_sum;
  logic [W-1:0] m_first_carry;
  logic [W-1:0] m_second_majority;
  logic [W-1:0] m_second_sum;

  assign m_row[0] = s4_m_part0;
  assign m_row[1] = {s4_m_part1, D'(0)};
  assign m_row[2] = {s4_m_part2, (2*D)'(0)};
  assign m_row[3] = {s4_m_part3, (3*D)'(0)};

  assign m_first_majority  = (m_row[0] & m_row[1]) | (m_row[0] & m_row[2]) | (m_row[1] & m_row[2]);
  assign m_first_sum       = m_row[0] ^ m_row[1] ^ m_row[2];
  assign m_first_carry     = m_first_majority << 1;
  assign m_second_majority = (m_first_sum & m_first_carry) | (m_first_sum & m_row[3]) | (m_first_carry & m_row[3]);
  assign m_second_sum      = m_first_sum ^ m_first_carry ^ m_row[3];

  logic [W-1:0]             s5_m_sum;
  logic [W-1:M_CARRY_LOW]   s5_m_carry;
  logic [W-1:0]             s5_t_high;

  always_ff @(posedge clk) begin
    s5_m_sum   <= m_second_sum;
    s5_m_carry <= m_second_majority[W-2:M_CARRY_LOW-1];
    s5_t_high  <= s4_t_high;
  end

  // S6 carry-propagate add
  logic [W-1:0] s6_m;
  logic [W-1:0] s6_t_high;

  always_ff @(posedge clk) begin
    s6_m      <= s5_m_sum + (W'(s5_m_carry) << M_CARRY_LOW);
    s6_t_high <= s5_t_high;
  end

  // ==========================================================================
  // U = (m * q + rounded T_hi * 2^32) >> 32
  // ==========================================================================

  // S7 byte products. Only the first row reaches below bit 8, where no carry
  // can form, so its low byte cannot change U and is not registered.
  logic [PW-1:0] u_part0;
  logic [PW-1:D] s7_u_part0;
  logic [PW-1:0] s7_u_part [1:N-1];
  logic [W-1:0]  s7_t_high;

  assign u_part0 = s6_m * q[D-1:0];

  always_ff @(posedge clk) begin
    s7_u_part0 <= u_part0[PW-1:D];
    for (int j = 1; j < N; j++) begin
      s7_u_part[j] <= s6_m * q[D*j +: D];
    end
    s7_t_high <= s6_t_high;
  end

  // S8 carry-save, five rows to two
  logic [UW-1:0] u_row [N];
  logic [UW-1:0] u_row_high;
  logic [UW-1:0] u_first_majority;
  logic [UW-1:0] u_first_sum;
  logic [UW-1:0] u_first_carry;
  logic [UW-1:0] u_second_majority;
  logic [UW-1:0] u_second_sum;
  logic [UW-1:0] u_second_carry;
  logic [UW-1:0] u_third_majority;
  logic [UW-1:0] u_third_sum;

  always_comb begin
    u_row[0] = UW'(s7_u_part0) << D;
    for (int j = 1; j < N; j++) begin
      u_row[j] = UW'(s7_u_part[j]) << (D * j);
    end
  end

  assign u_row_high = UW'(s7_t_high) << W;

  assign u_first_majority  = (u_row[0] & u_row[1]) | (u_row[0] & u_row[2]) | (u_row[1] & u_row[2]);
  assign u_first_sum       = u_row[0] ^ u_row[1] ^ u_row[2];
  assign u_first_carry     = u_first_majority << 1;
  assign u_second_majority = (u_first_sum & u_first_carry) | (u_first_sum & u_row[3]) | (u_first_carry & u_row[3]);
  assign u_second_sum      = u_first_sum ^ u_first_carry ^ u_row[3];
  assign u_second_carry    = u_second_majority << 1;
  assign u_third_majority  = (u_second_sum & u_second_carry) | (u_second_sum & u_row_high) | (u_second_carry & u_row_high);
  assign u_third_sum       = u_second_sum ^ u_second_carry ^ u_row_high;

  logic [TW-1:U_CARRY_LOW] s8_u_sum;
  logic [UW-1:U_CARRY_LOW] s8_u_carry;

  always_ff @(posedge clk) begin
    s8_u_sum   <= u_third_sum[TW-1:U_CARRY_LOW];
    s8_u_carry <= u_third_majority[UW-2:U_CARRY_LOW-1];
  end

  // S9 carry-propagate add from the first carry column, high 33 bits kept
  logic [UW-1:U_CARRY_LOW] u_total;

  assign u_total = s8_u_sum + s8_u_carry;

  always_ff @(posedge clk) begin
    u <= u_total[UW-1:W];
  end

endmodule
