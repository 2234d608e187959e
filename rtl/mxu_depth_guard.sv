// ============================================================================
// mxu_depth_guard.sv : per-tile update counts and rows read
// ============================================================================

module mxu_depth_guard
  import mxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] tile,
  input  logic [1:0] row,
  input  logic       acc,
  input  logic       read,
  input  logic       zero,
  input  logic       clear_all,
  output logic       full
);

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] at_limit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic [12:0] count;
    logic [3:0]  rows_read;
    logic [3:0]  rows_next;

    assign hit[e]      = tile == 4'(e);
    assign at_limit[e] = count == 13'(DEPTH_LIMIT);
    assign rows_next   = rows_read | (4'b0001 << row);

    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        count     <= '0;
        rows_read <= '0;
      end else if (hit[e] && acc) begin
        count     <= count + 13'd1;
        rows_read <= '0;
      end else if (hit[e] && (zero || (read && rows_next == 4'b1111))) begin
        count     <= '0;
        rows_read <= '0;
      end else if (hit[e] && read) begin
        rows_read <= rows_next;
      end
    end

  end

  // The ingress refuses an ACC while full is high, so a count never passes
  // DEPTH_LIMIT and the compare only has to find it equal.
  assign full = |(hit & at_limit);

endmodule
