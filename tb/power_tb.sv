// ============================================================================
// power_tb.sv : top testbench with an activity window
// ============================================================================

module power_tb;

  sabal_mxu_tb bench ();

  // ==========================================================================
  // First and last accepted command
  // ==========================================================================

  realtime first_accept = -1.0;
  realtime last_accept  = -1.0;

  always @(posedge bench.clk) begin
    if (bench.cmd_valid && bench.cmd_ready) begin
      if (first_accept < 0.0) begin
        first_accept = $realtime;
      end
      last_accept = $realtime;
    end
  end

  final begin
    $display("POWER WINDOW %0.3f %0.3f", first_accept, last_accept);
  end

  // ==========================================================================
  // Activity up to a stop time
  // ==========================================================================

  // The activity file holds counts from time zero, so a window is the
  // difference of two runs stopped at its two ends
  string   activity_file;
  realtime stop_ns;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP %0.3f", $realtime);
      $finish;
    end
  end

endmodule
