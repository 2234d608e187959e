// ============================================================================
// mxu_compressor_tree.sv : rows reduced to two by 3:2 compressors
// ============================================================================

module mxu_compressor_tree #(
  parameter int ROWS  = 32,
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level takes every full group of three rows to two and passes the
  // rest on. The sum of sum and carry equals the sum of the rows mod
  // 2^WIDTH.
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  // Level l's rows are held in its own block, since one array across the
  // levels reads as a combinational loop to the simulator
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l > 0 ? l - 1 : 0);
    localparam int GROUPS = INPUTS / 3;

    logic [WIDTH-1:0] level_rows [ROWS];

    if (l == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].level_rows[3*g];
        assign b = g_level[l-1].level_rows[3*g+1];
        assign c = g_level[l-1].level_rows[3*g+2];

        assign level_rows[2*g]   = a ^ b ^ c;
        assign level_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
        assign level_rows[r-GROUPS] = g_level[l-1].level_rows[r];
      end

      for (genvar r = INPUTS - GROUPS; r < ROWS; r++) begin : g_unused
        assign level_rows[r] = '0;
      end
    end
  end

  assign sum   = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
