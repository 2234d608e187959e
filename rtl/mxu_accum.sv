// ============================================================================
// mxu_accum.sv : accumulator entries, read and output registers
// ============================================================================

module mxu_accum
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   op_acc,
  input  logic                   op_read,
  input  logic                   op_zero,
  input  logic                   op_load,
  input  logic [ENTRY_BITS-1:0]  op_entry,
  input  logic [SUM_WIDTH-1:0]   u,
  output logic [ENTRY_WIDTH-1:0] out_data
);

  // ==========================================================================
  // S9 controls and entry clock enables
  // ==========================================================================

  logic                  op_entry_hit;
  logic                  s9_acc;
  logic                  s9_read;
  logic [ENTRY_BITS-1:0] s9_entry;
  logic [ENTRIES-1:0]    s9_entry_enable;

  assign op_entry_hit = op_acc | op_read | op_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_acc          <= 1'b0;
      s9_read         <= 1'b0;
      s9_entry_enable <= '0;
    end else begin
      s9_acc  <= op_acc;
      s9_read <= op_read;
      for (int e = 0; e < ENTRIES; e++) begin
        s9_entry_enable[e] <= op_load | (op_entry_hit & (op_entry == ENTRY_BITS'(e)));
      end
    end
  end

  always_ff @(posedge clk) begin
    s9_entry <= op_entry;
  end

  // ==========================================================================
  // S10 accumulate loop
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRY_WIDTH-1:0] selected;
  logic [ENTRY_WIDTH-1:0] total;
  logic [ENTRY_WIDTH-1:0] write_data;

  assign selected   = entry[s9_entry];
  assign total      = selected + ENTRY_WIDTH'(u);
  assign write_data = s9_acc ? total : '0;

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    mxu_clock_gate u_gate (
      .clk     (clk),
      .en      (s9_entry_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // Read register
  logic                   read_clk;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic                   s10_read;

  mxu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (s9_read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_read <= 1'b0;
    end else begin
      s10_read <= s9_read;
    end
  end

  // ==========================================================================
  // S11 output register
  // ==========================================================================

  logic out_clk;

  mxu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (s10_read),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= read_data;
  end

endmodule
