// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a block
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Shift and check
// ============================================================================

module scan_shift_check #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      MAX_LENGTH   = 8192;
  localparam int      LEAST_BITS   = 64;

  initial clk = 1'b0;
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // A chain's own length of bits is checked, and never fewer than LEAST_BITS
  function automatic int bits_to_check(int chain_length);
    return chain_length > LEAST_BITS ? chain_length : LEAST_BITS;
  endfunction

  bit sent[CHAINS][$];
  int length[CHAINS];
  logic inverted[CHAINS];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int flipped[CHAINS];
  int expected_length;
  int expected_inversions;
  int scan_flops;
  int total;
  int failures;
  bit expected;
  bit done;
  bit empty;

  // Every flop starts unknown, so a chain's length L is the number of edges
  // before its first known bit comes out. A bit leaves the chain inverted
  // when the chain holds an odd number of inversions. That number is taken
  // from +chainN_inversions, or else every flop counts as one.
  initial begin
    void'($urandom(7));
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = 1'bx;
      if ($value$plusargs($sformatf("chain%0d_inversions=%%d", chain), expected_inversions)) begin
        inverted[chain] = expected_inversions[0];
      end
    end

    for (int cycle = 0; cycle < 2 * MAX_LENGTH; cycle++) begin
      @(negedge clk);

      // Output after the edge of the previous cycle
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            if ($isunknown(inverted[chain])) begin
              inverted[chain] = length[chain][0];
            end
          end
          if (length[chain] > 0 && checked[chain] < bits_to_check(length[chain])) begin
            expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (scan_out[chain] === !expected) begin
                flipped[chain]++;
              end
              if (mismatches[chain] <= 4) begin
                $error("chain %0d: bit %0d came out as %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], expected);
              end
            end
            checked[chain]++;
          end
        end
      end

      // Finished when every chain has shifted enough bits past the output
      done  = 1'b1;
      empty = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        done  &= length[chain] > 0 && checked[chain] == bits_to_check(length[chain]);
        empty |= length[chain] == 0;
      end
      if (done || (empty && cycle >= MAX_LENGTH)) begin
        break;
      end

      // Next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][$];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    total    = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $error("chain %0d: no known bit came out in %0d edges", chain, MAX_LENGTH);
        failures++;
        continue;
      end
      total += length[chain];
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong",
               chain, length[chain], inverted[chain] ? "inverting" : "non-inverting",
               checked[chain], mismatches[chain]);
      if (flipped[chain] == checked[chain]) begin
        $error("chain %0d: every bit came out with the opposite polarity", chain);
        failures++;
      end else if (mismatches[chain] > 0) begin
        $error("chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
        failures++;
      end
      if ($value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length)
          && expected_length != length[chain]) begin
        $error("chain %0d: %0d flops, the chain list has %0d", chain, length[chain], expected_length);
        failures++;
      end
    end
    if ($value$plusargs("scan_flops=%d", scan_flops) && scan_flops != total) begin
      $error("%0d flops on the chains, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    end
    $finish;
  end

endmodule

// ============================================================================
// Tile
// ============================================================================

module scan_shift_tb;

  import mxu_pkg::*;

  localparam int CHAINS = TILE_SCAN_CHAINS;

  // Functional inputs stay unknown, because no flop may depend on them in shift
  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [CHAINS-1:0]     scan_in;
  wire  [CHAINS-1:0]     scan_out;
  logic                  in_acc;
  logic                  in_read;
  logic                  in_zero;
  logic                  in_load;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [31:0]           in_a;
  logic [31:0]           in_b;
  wire  [43:0]           out_data;

  mxu_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .in_acc   (in_acc),
    .in_read  (in_read),
    .in_zero  (in_zero),
    .in_load  (in_load),
    .in_entry (in_entry),
    .in_a     (in_a),
    .in_b     (in_b),
    .out_data (out_data)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
