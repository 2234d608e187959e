// ============================================================================
// mxu_booth_tree.sv : radix-4 Booth product reduced to two rows
// ============================================================================

module mxu_booth_tree #(
  parameter int WIDTH  = 64,
  parameter int ADDEND = 0
) (
  input  logic [31:0]      multiplicand,
  input  logic [31:0]      multiplier,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The multiplier is recoded into 17 digits in -2..2, one row each. A
  // negative row is the inverted magnitude, with its +1 placed in the next
  // row's free low bits. Each row's sign is extended by an inverted sign bit
  // above it and one constant row, so that sum + carry is the product plus
  // the addend, mod 2^WIDTH.
  localparam int DIGITS = 17;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + 33 < WIDTH) begin
        total = total - (WIDTH'(1) << (2 * i + 33));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();
  localparam int CONSTANT_ROWS = (SIGN_CONSTANT != '0) ? 1 : 0;
  localparam int ROWS = DIGITS + CONSTANT_ROWS + ADDEND;

  logic [34:0]        extended;
  logic [DIGITS-1:0]  negative;
  logic [WIDTH-1:0]   rows [ROWS];

  assign extended = {2'b00, multiplier, 1'b0};

  // ==========================================================================
  // Digit rows
  // ==========================================================================

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [33:0] digit_row;
    logic [WIDTH-1:0] negative_below;

    assign one         = extended[2*i+1] ^ extended[2*i];
    assign two         = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i])
                       | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    assign negative[i] = extended[2*i+2];

    assign magnitude = ({33{one}} & {1'b0, multiplicand}) | ({33{two}} & {multiplicand, 1'b0});
    assign digit_row = {~negative[i], magnitude ^ {33{negative[i]}}};

    if (i == 0) begin : g_first
      assign negative_below = '0;
    end else begin : g_next
      assign negative_below = WIDTH'(negative[i-1]) << (2 * i - 2);
    end

    assign rows[i] = (WIDTH'(digit_row) << (2 * i)) | negative_below;
  end

  // ==========================================================================
  // Sign constant and addend
  // ==========================================================================

  if (CONSTANT_ROWS == 1) begin : g_constant
    assign rows[DIGITS] = SIGN_CONSTANT;
  end

  if (ADDEND == 1) begin : g_addend
    assign rows[ROWS-1] = addend;
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  mxu_compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
