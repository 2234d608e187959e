Depth error log in STATUS: top-level testbench

The bench follows DEPTH_TILE and DEPTH_MULTI in every STATUS read, exactly
from the fourth reg_clk edge after a change and never as a mix before it.
The status test sweeps a refused ACC across the copy cycle of an ERR_DEPTH
clear, and the reset tests meet a logged error with each reset at its
minimum length.

--- a/tb/mxu_tb_pkg.sv
+++ b/tb/mxu_tb_pkg.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// mxu_tb_pkg.sv : testbench arithmetic and accumulator scoreboard
+// mxu_tb_pkg.sv : testbench arithmetic, scoreboard and depth error log
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -189,5 +189,169 @@
     endfunction
 
   endclass
+
+  // --------------------------------------------------------------------------
+  // Depth error log
+  // --------------------------------------------------------------------------
+
+  typedef struct packed {
+    bit       error;
+    bit       multi;
+    bit [3:0] tile;
+  } depth_log_t;
+
+  typedef struct {
+    bit [3:0]        tile;
+    longint unsigned cycle;
+  } depth_refusal_t;
+
+  typedef depth_log_t depth_logs_t [$];
+
+  localparam depth_log_t DEPTH_LOG_EMPTY = '0;
+  localparam int         NO_ERROR_SLOT   = 32;
+
+  // A refused ACC logs its tile while ERR_DEPTH is clear, else sets DEPTH_MULTI.
+  function automatic depth_log_t depth_refuse(depth_log_t log, bit [3:0] tile);
+    if (log.error) log.multi = 1'b1;
+    else begin
+      log.error = 1'b1;
+      log.tile  = tile;
+    end
+    return log;
+  endfunction
+
+  function automatic string depth_text(depth_log_t log);
+    if (!log.error) return "ERR_DEPTH 0";
+    return $sformatf("ERR_DEPTH 1 DEPTH_TILE %0d DEPTH_MULTI %0d", log.tile, log.multi);
+  endfunction
+
+  // Every state that the core may hold, the states that a read may show
+  // while a change crosses to reg_clk, and the refusals made while a clear
+  // of ERR_DEPTH is open. The bench says whether a read is settled.
+  class depth_log_model;
+
+    depth_log_t     states [$];
+    depth_log_t     at_issue [$];
+    depth_refusal_t window [$];
+    bit             clearing;
+    bit [32:0]      seen;
+
+    function new();
+      states   = '{DEPTH_LOG_EMPTY};
+      at_issue = {};
+      window   = {};
+      clearing = 1'b0;
+      seen     = slot(DEPTH_LOG_EMPTY);
+    endfunction
+
+    static function bit [32:0] slot(depth_log_t log);
+      return log.error ? 33'(1) << {log.multi, log.tile} : 33'(1) << NO_ERROR_SLOT;
+    endfunction
+
+    static function void add(ref depth_log_t logs [$], input depth_log_t log);
+      foreach (logs[i]) if (logs[i] == log) return;
+      logs.push_back(log);
+    endfunction
+
+    // The clear cycle lies before, between or after the refusals. One on a
+    // refusal keeps ERR_DEPTH set, so the clear then changes nothing, as
+    // when a register-port reset drops it.
+    function depth_logs_t clear_outcomes(bit maybe_dropped);
+      depth_log_t outcomes [$];
+      depth_log_t log;
+      int         count;
+
+      count = window.size();
+      foreach (at_issue[s]) begin
+        if (count != 0 || maybe_dropped) begin
+          log = at_issue[s];
+          foreach (window[i]) log = depth_refuse(log, window[i].tile);
+          add(outcomes, log);
+        end
+        for (int p = 0; p <= count; p++) begin
+          if (p > 0 && p < count && window[p].cycle - window[p - 1].cycle < 2) continue;
+          log = DEPTH_LOG_EMPTY;
+          for (int i = p; i < count; i++) log = depth_refuse(log, window[i].tile);
+          add(outcomes, log);
+        end
+      end
+      return outcomes;
+    endfunction
+
+    function void refuse(bit [3:0] tile, longint unsigned cycle);
+      depth_log_t     next [$];
+      depth_log_t     outcomes [$];
+      depth_refusal_t refusal;
+
+      foreach (states[i]) begin
+        add(next, depth_refuse(states[i], tile));
+        seen |= slot(next[$]);
+      end
+      states = next;
+      if (clearing) begin
+        refusal.tile  = tile;
+        refusal.cycle = cycle;
+        window.push_back(refusal);
+        outcomes = clear_outcomes(1'b1);
+        foreach (outcomes[i]) seen |= slot(outcomes[i]);
+      end
+    endfunction
+
+    function void core_reset();
+      states = '{DEPTH_LOG_EMPTY};
+      if (clearing) at_issue = '{DEPTH_LOG_EMPTY};
+      window = {};
+      seen |= slot(DEPTH_LOG_EMPTY);
+    endfunction
+
+    function void open_clear();
+      if (clearing) return;
+      clearing = 1'b1;
+      at_issue = states;
+      window   = {};
+      seen |= slot(DEPTH_LOG_EMPTY);
+    endfunction
+
+    function void close_clear(bit maybe_dropped);
+      states = clear_outcomes(maybe_dropped);
+      foreach (states[i]) seen |= slot(states[i]);
+      clearing = 1'b0;
+      window   = {};
+    endfunction
+
+    function string expected();
+      string text;
+
+      text = "";
+      foreach (states[i]) text = {text, i == 0 ? "" : " or ", depth_text(states[i])};
+      return text;
+    endfunction
+
+    // Returns what is wrong with STATUS bits 12:0, or "" if nothing is.
+    function string check(bit [12:0] status, bit settled);
+      depth_log_t read;
+      depth_log_t kept [$];
+
+      read.error = status[2];
+      read.multi = status[12];
+      read.tile  = status[11:8];
+      if (!read.error && (read.tile != 0 || read.multi))
+        return "DEPTH_TILE or DEPTH_MULTI set with ERR_DEPTH 0";
+
+      // A read in a change shows a state that the log held, never a mix
+      if (!settled || clearing) begin
+        if ((seen & slot(read)) == 0)
+          return $sformatf("%s, which the log never held (now %s)", depth_text(read), expected());
+        return "";
+      end
+
+      foreach (states[i]) if (states[i] == read) kept.push_back(read);
+      if (kept.size() == 0) return $sformatf("%s, expected %s", depth_text(read), expected());
+      states = kept;
+      seen   = slot(read);
+      return "";
+    endfunction
+
+  endclass
 
 endpackage
--- a/tb/sabal_mxu_tb.sv
+++ b/tb/sabal_mxu_tb.sv
@@ -21,6 +21,10 @@
   localparam int      REG_TIMEOUT    = 2000;
   localparam int      DRAIN_TIMEOUT  = 400;
   localparam real     SLOW_PERIOD_NS = 6.0;
+  localparam real     CORE_PERIOD_NS = 0.889;
+  localparam int      VISIBLE_EDGE   = 4;
+  localparam int      EDGE_HISTORY   = 8;
+  localparam int      CLEAR_EXPIRY   = 16;
 
   localparam bit [3:0] ADDR_Q      = 4'd0;
   localparam bit [3:0] ADDR_QINV   = 4'd1;
@@ -283,6 +287,13 @@
   realtime   clear_issue_time [3];
   realtime   last_error_time  [3];
 
+  // Depth error log as the core holds it. Its change time is the rise of
+  // cmd_err for a refusal, or the first clk edge of a core reset.
+  depth_log_model  depth_log          = new();
+  realtime         depth_change_time  = 0.0;
+  bit              depth_clear_cut    = 1'b0;
+  longint unsigned depth_clear_expiry = 0;
+
   // Register-port transfer as the host sees it
   typedef enum int {XFER_IDLE, XFER_APPLY, XFER_CLEAR} transfer_t;
   transfer_t busy_state           = XFER_IDLE;
@@ -298,11 +309,45 @@
   int        results_checked   = 0;
   int        errors_checked    = 0;
   int        status_reads      = 0;
+  int        depth_refusals    = 0;
+  int        clear_refusals    = 0;
 
   // ==========================================================================
   // Status model
   // ==========================================================================
 
+  realtime reg_edge_history [$];
+  realtime reg_done_edge = 0.0;
+  realtime clk_edge_time = 0.0;
+
+  always @(posedge reg_clk) begin
+    reg_edge_history.push_back($realtime);
+    if (reg_edge_history.size() > EDGE_HISTORY) void'(reg_edge_history.pop_front());
+  end
+
+  always @(posedge clk) clk_edge_time = $realtime;
+
+  // reg_clk edges after `since`, up to and including `upto`
+  function automatic int reg_edges_after(realtime since, realtime upto);
+    int count;
+
+    if (reg_edge_history.size() == EDGE_HISTORY && reg_edge_history[0] > since) return EDGE_HISTORY;
+    count = 0;
+    foreach (reg_edge_history[i])
+      if (reg_edge_history[i] > since && reg_edge_history[i] <= upto) count++;
+    return count;
+  endfunction
+
+  // At a clk slower than the specified one the published ERR_DEPTH trails
+  // cmd_err by three cycles, so the edges are counted from there.
+  function automatic void note_depth_refusal(bit [3:0] tile);
+    depth_refusals++;
+    if (depth_log.clearing) clear_refusals++;
+    depth_log.refuse(tile, core_cycle);
+    depth_change_time = $realtime + real'(SAMPLE_SKEW_PS + clk_high_ps + clk_low_ps) / 1000.0;
+    if (period_ns > CORE_PERIOD_NS + 0.001) depth_change_time += 3.0 * period_ns;
+  endfunction
+
   function automatic void note_error(int error, realtime now);
     last_error_time[error] = now;
     if (!error_model[error] || error_unknown[error]) error_time[error] = now;
@@ -318,6 +363,12 @@
         clear_pending[e]    = 1'b1;
         clear_issue_time[e] = issue_time;
       end
+
+    // A clear cut off by a register-port reset hands its window to this one
+    if (mask[ERROR_DEPTH]) begin
+      depth_log.open_clear();
+      depth_clear_cut = 1'b0;
+    end
   endfunction
 
   function automatic void note_core_reset(realtime now);
@@ -338,6 +389,7 @@
         fail("STATUS shows BUSY 0 with APPLIED 0 after an APPLY");
     end
     if (busy_state == XFER_CLEAR) begin
+      if (clear_pending[ERROR_DEPTH] && depth_log.clearing) depth_log.close_clear(1'b0);
       for (int e = 0; e < 3; e++)
         if (clear_pending[e]) begin
           if (last_error_time[e] >= clear_issue_time[e]) error_unknown[e] = 1'b1;
@@ -353,13 +405,16 @@
   endfunction
 
   function automatic void check_status(bit [31:0] value, realtime now);
-    bit busy;
-    bit applied;
+    bit    busy;
+    bit    applied;
+    bit    settled;
+    string reason;
 
     busy    = value[0];
     applied = value[1];
     status_reads++;
-    if (value[31:5] != 0) fail($sformatf("STATUS reads %h, bits [31:5] not 0", value));
+    if (value[31:13] != 0 || value[7:5] != 0)
+      fail($sformatf("STATUS reads %h, bits [31:13] or [7:5] not 0", value));
 
     // BUSY
     if (busy_state == XFER_IDLE && busy)
@@ -375,9 +430,14 @@
 
     // Sticky errors
     for (int e = 0; e < 3; e++)
-      if (!clear_pending[e] && !error_unknown[e] && now - error_time[e] > STATUS_SETTLE &&
-          value[2 + e] != error_model[e])
+      if (e != ERROR_DEPTH && !clear_pending[e] && !error_unknown[e] &&
+          now - error_time[e] > STATUS_SETTLE && value[2 + e] != error_model[e])
         fail($sformatf("STATUS reads %h, bit %0d should be %0d", value, 2 + e, error_model[e]));
+
+    // ERR_DEPTH with its log, exact from the fourth reg_clk edge after a change
+    settled = reg_edges_after(depth_change_time, reg_done_edge) >= VISIBLE_EDGE;
+    reason  = depth_log.check(value[12:0], settled);
+    if (reason != "") fail($sformatf("STATUS reads %h, %s", value, reason));
   endfunction
 
   // ==========================================================================
@@ -419,6 +479,8 @@
       void'(expected_errors.pop_back());
     model.clear_counts();
     note_core_reset($realtime);
+    depth_log.core_reset();
+    depth_change_time = $realtime + real'(SAMPLE_SKEW_PS) / 1000.0;
     dip_open = 1'b0;
     core_resets++;
   endfunction
@@ -479,6 +541,7 @@
       OUTCOME_REFUSED: begin
         expected_errors.push_back(core_cycle + ERROR_LATENCY);
         note_error(outcome.error, $realtime);
+        if (outcome.error == ERROR_DEPTH) note_depth_refusal(command.tile);
       end
       default: ;
     endcase
@@ -498,6 +561,13 @@
     core_cycle++;
     last_accepted = 1'b0;
 
+    // A clear met by a register-port reset has been taken by now, or never
+    if (depth_log.clearing && depth_clear_cut && core_cycle >= depth_clear_expiry) begin
+      depth_log.close_clear(1'b1);
+      depth_clear_cut   = 1'b0;
+      depth_change_time = $realtime;
+    end
+
     // Reset entry and arming
     if (!rst_n) begin
       if (!core_in_reset) begin
@@ -605,6 +675,10 @@
     if (busy_state == XFER_CLEAR)
       for (int e = 0; e < 3; e++)
         if (clear_pending[e] && error_model[e]) error_unknown[e] = 1'b1;
+    if (depth_log.clearing) begin
+      depth_clear_cut    = 1'b1;
+      depth_clear_expiry = core_cycle + CLEAR_EXPIRY;
+    end
     clear_pending = '0;
     busy_state    = XFER_IDLE;
     reg_resets++;
@@ -644,6 +718,7 @@
 
     reg_done      = reg_ack && reg_req && reg_rst_n;
     reg_done_data = reg_rdata;
+    if (reg_done) reg_done_edge = reg_edge_history[$];
     prev_reg_ack  = reg_ack;
   endfunction
 
@@ -878,10 +953,12 @@
   // Command driver and traffic
   // ==========================================================================
 
-  bit traffic_on       = 1'b0;
-  bit traffic_running  = 1'b0;
-  bit traffic_errors   = 1'b1;
-  int traffic_idle_pct = 10;
+  bit traffic_on         = 1'b0;
+  bit traffic_running    = 1'b0;
+  bit traffic_errors     = 1'b1;
+  int traffic_idle_pct   = 10;
+  int traffic_depth_tile = -1;
+  int traffic_fill_pct   = 0;
 
   task automatic drive_idle();
     cmd_valid = 1'b0;
@@ -952,6 +1029,17 @@
       command.op   = 2'($urandom_range(2));
       command.tile = 4'($urandom_range(15, ENTRIES));
     end
+
+    // The depth tile is never read or zeroed, draws ACCs until it is full
+    // and then a few that it refuses
+    if (traffic_depth_tile >= 0) begin
+      if (command.op inside {OP_READ, OP_ZERO} && int'(command.tile) == traffic_depth_tile)
+        command.tile = 4'((traffic_depth_tile + 1) % ENTRIES);
+      if ($urandom_range(99) < (model.depth[traffic_depth_tile] < DEPTH_LIMIT ? traffic_fill_pct : 4)) begin
+        command.op   = OP_ACC;
+        command.tile = 4'(traffic_depth_tile);
+      end
+    end
     return command;
   endfunction
 
@@ -1045,8 +1133,9 @@
     core_wait(30);
     wait_status_settled();
     read_status(status);
-    if (status[1] || status[4:2] != 0)
-      fail($sformatf("STATUS reads %h after a core reset, APPLIED and errors should be 0", status));
+    if (status[12:1] != 0)
+      fail($sformatf("STATUS reads %h after a core reset, APPLIED, errors and the depth log should be 0",
+                     status));
     read_reg(ADDR_Q, value);
     read_reg(ADDR_QINV, value);
     read_reg(ADDR_MU, value);
@@ -1077,6 +1166,16 @@
     return text;
   endfunction
 
+  // Next line of the .exp file that is not blank or a comment
+  task automatic next_expectation(int exp_file, string exp_path, string where, inout int exp_line,
+                                  output string text, output string keyword);
+    do begin
+      if ($fgets(text, exp_file) <= 0) fail($sformatf("%s ends before %s", exp_path, where));
+      exp_line++;
+      text = strip_comment(text);
+    end while ($sscanf(text, "%s", keyword) != 1);
+  endtask
+
   task automatic load_vectors(string name);
     string        vec_path;
     string        exp_path;
@@ -1126,6 +1225,13 @@
           entry.count = int'(field[0]);
         end
         "A", "F": ;
+        "S": begin
+          next_expectation(exp_file, exp_path, $sformatf("%s:%0d", vec_path, line), exp_line, text,
+                           keyword);
+          if (keyword != "S" || $sscanf(text, "%s %h", keyword, field[0]) != 2)
+            fail($sformatf("%s:%0d: expected an S line", exp_path, exp_line));
+          entry.data = field[0];
+        end
         "C": begin
           fields = $sscanf(text, "%s %h %h %h %h %h %h %h %h %h %h %h %h", keyword,
                            field[0], field[1], field[2], field[3], field[4], field[5],
@@ -1139,12 +1245,8 @@
           entry.command.b    = {field[11], field[10], field[9], field[8]};
 
           // Matching expectation
-          do begin
-            if ($fgets(text, exp_file) <= 0)
-              fail($sformatf("%s ends before %s:%0d", exp_path, vec_path, line));
-            exp_line++;
-            text = strip_comment(text);
-          end while ($sscanf(text, "%s", keyword) != 1);
+          next_expectation(exp_file, exp_path, $sformatf("%s:%0d", vec_path, line), exp_line, text,
+                           keyword);
           entry.expected.error = -1;
           case (keyword)
             "K": entry.expected.kind = OUTCOME_DONE;
@@ -1200,6 +1302,7 @@
   endfunction
 
   task automatic run_playback(string name, bit figures);
+    bit [31:0]       status;
     longint unsigned accept_at [$];
     int              groups;
     int              streak_first;
@@ -1226,6 +1329,15 @@
           repeat (vectors[i].count) core_sync();
         end
         "F": drain_results();
+        "S": begin
+          drain_results();
+          wait_transfer_closed();
+          wait_status_settled();
+          read_status(status);
+          if (status != vectors[i].data)
+            fail($sformatf("%s/%s.vec:%0d: STATUS reads %h, expected %h", case_dir, name,
+                           vectors[i].line, status, vectors[i].data));
+        end
         "C": begin
           offer_expect    = vectors[i].expected;
           offer_where     = $sformatf("%s/%s.vec:%0d", case_dir, name, vectors[i].line);
@@ -1291,14 +1403,29 @@
     offer(make_command(OP_ACC, tile));
   endtask
 
+  // Bring a tile to its limit with ACCs offered back to back, then offer
+  // `refusals` more, which it refuses.
+  task automatic log_depth_error(int tile, int refusals);
+    while (model.depth[tile] < DEPTH_LIMIT) offer(make_command(OP_ACC, tile));
+    repeat (refusals) offer_counted_acc(tile, 1'b0, "at the limit");
+    drain_results();
+  endtask
+
+  function automatic bit [4:0] depth_fields(bit [31:0] status);
+    return status[12:8];
+  endfunction
+
   // Every tile is brought to the limit with ACCs offered back to back. Some
   // tiles are read on three rows only and must stay full until the fourth.
   task automatic test_depth_sweep();
     bit [31:0] status;
     int        refusals;
 
-    // Empty tiles
+    // Empty tiles and an empty log
     for (int tile = 0; tile < ENTRIES; tile++) offer(make_command(OP_ZERO, tile));
+    drain_results();
+    write_reg(ADDR_ERRCLR, 32'h1c);
+    wait_transfer_closed();
 
     for (int tile = 0; tile < ENTRIES; tile++) begin
       int neighbour;
@@ -1320,19 +1447,43 @@
         fail($sformatf("tile %0d: %0d refusals around the limit, expected 1", tile,
                        errors_checked - refusals));
 
-      // Sticky ERR_DEPTH, cleared for the next tile
+      // Sticky ERR_DEPTH with the tile logged, then cleared
       wait_status_settled();
       read_status(status);
       if (!status[2 + ERROR_DEPTH])
         fail($sformatf("tile %0d: STATUS %h without ERR_DEPTH after a refusal", tile, status));
+      if (depth_fields(status) != 5'(tile))
+        fail($sformatf("tile %0d: STATUS %h, DEPTH_TILE should be %0d and DEPTH_MULTI 0", tile,
+                       status, tile));
+      if (tile % 2 == 1) begin
+        offer_counted_acc(tile, 1'b0, "after the first refusal");
+        drain_results();
+        wait_status_settled();
+        read_status(status);
+        if (depth_fields(status) != {1'b1, 4'(tile)})
+          fail($sformatf("tile %0d: STATUS %h after a second refusal, DEPTH_MULTI should be 1",
+                         tile, status));
+      end
       write_reg(ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH));
       wait_transfer_closed();
+      wait_status_settled();
+      read_status(status);
+      if (status[12:2] != 0)
+        fail($sformatf("tile %0d: STATUS %h after ERR_DEPTH was cleared", tile, status));
 
-      // Three rows, one of them twice, leave the tile full
+      // Three rows, one of them twice, leave the tile full, and the log
+      // takes its next refusal anew
       if (tile % 3 == 1) begin
         for (int n = 0; n < 3; n++) offer(make_command(OP_READ, tile, (first_row + n) % 4));
         offer(make_command(OP_READ, tile, first_row));
         offer_counted_acc(tile, 1'b0, "after three rows were read");
+        drain_results();
+        wait_status_settled();
+        read_status(status);
+        if (!status[2 + ERROR_DEPTH] || depth_fields(status) != 5'(tile))
+          fail($sformatf("tile %0d: STATUS %h after a refusal that followed a clear", tile, status));
+        write_reg(ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH));
+        wait_transfer_closed();
       end
 
       // The fourth row clears the count
@@ -1453,17 +1604,26 @@
   // ==========================================================================
 
   task automatic test_traffic();
-    bit [31:0] value;
+    bit [31:0]       value;
+    longint unsigned depth_cycles;
 
     program_modulus(random_modulus());
     traffic_errors   = 1'b1;
     traffic_idle_pct = 10;
+
+    // In the first half one tile is filled and then refused beside random
+    // error clears, with STATUS read in place of every modulus change.
+    depth_cycles       = longint'(traffic_cycles) / 2;
+    traffic_depth_tile = $urandom_range(ENTRIES - 1);
+    traffic_fill_pct   = 80;
     start_traffic();
     while (core_cycle < longint'(traffic_cycles)) begin
       int pick;
 
       pick = $urandom_range(99);
-      if (pick < 25) read_reg(4'($urandom), value);
+      if (core_cycle >= depth_cycles) traffic_depth_tile = -1;
+      if (traffic_depth_tile >= 0 && pick >= 45 && pick < 67) read_status(value);
+      else if (pick < 25) read_reg(4'($urandom), value);
       else if (pick < 45) read_status(value);
       else if (pick < 57) program_modulus(random_modulus());
       else if (pick < 62) begin
@@ -1610,13 +1770,234 @@
     wait_transfer_closed();
     wait_status_settled();
     read_status(status);
-    if (!status[2 + ERROR_DEPTH] || status[2 + ERROR_OP])
+    if (!status[2 + ERROR_DEPTH] || status[2 + ERROR_OP] || status[11:8] != 4'd1)
       fail($sformatf("STATUS %h after clearing ERR_OP alone", status));
     write_reg(ADDR_ERRCLR, 32'h1c);
     wait_transfer_closed();
     wait_status_settled();
     read_status(status);
-    if (status[4:2] != 0) fail($sformatf("STATUS %h after clearing every error", status));
+    if (status[12:2] != 0) fail($sformatf("STATUS %h after clearing every error", status));
+
+    test_depth_clear_sweep();
+  endtask
+
+  // ==========================================================================
+  // Test: status, depth error log across a clear and a core reset
+  // ==========================================================================
+
+  localparam int SWEEP_READS = 4;
+  localparam int SWEEP_FIRST = -1;
+  localparam int SWEEP_LAST  = 12;
+
+  bit stream_commands_done = 1'b0;
+
+  function automatic real time_distance(realtime a, realtime b);
+    return a > b ? a - b : b - a;
+  endfunction
+
+  // Fraction of the clk period from the last clk edge before `when`
+  function automatic real clk_phase(realtime when);
+    real cycles;
+
+    cycles = (when - clk_edge_time) / period_ns;
+    return cycles - $floor(cycles);
+  endfunction
+
+  // Wait until the reg_clk edge `ahead` edges after the next one falls at
+  // `phase` of the clk period.
+  task automatic reg_wait_phase(real phase, int ahead);
+    real distance;
+
+    reg_align();
+    repeat (64) begin
+      distance = clk_phase(reg_drive_time - reg_drive_ns + (ahead + 1) * reg_period_ns) - phase;
+      if (distance < 0.0) distance = -distance;
+      if (distance < 0.05 || distance > 0.95) return;
+      reg_sync();
+    end
+    fail($sformatf("bench: no reg_clk edge at phase %0.2f of clk", phase));
+  endtask
+
+  // With reg_req kept high the port answers every second cycle, its fastest.
+  task automatic stream_status(output bit [31:0] status);
+    bit ok;
+
+    register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, ok);
+    if (!ok) fail("STATUS read in a stream not answered");
+  endtask
+
+  task automatic end_stream();
+    reg_req = 1'b0;
+    reg_we  = 1'b0;
+  endtask
+
+  task automatic sweep_commands(int logged, int late, int pause, realtime late_edge);
+    core_wait(pause);
+    offer_counted_acc(logged, 1'b0, "before the clear");
+    while (clk_edge_time < late_edge - 1.5 * period_ns) core_sync();
+    offer_counted_acc(late, 1'b0, "around the clear");
+    if (time_distance(clk_edge_time, late_edge) > 0.002)
+      fail($sformatf("bench: ACC accepted at %0.3f ns, planned for %0.3f ns", clk_edge_time, late_edge));
+    drain_results();
+    stream_commands_done = 1'b1;
+  endtask
+
+  // STATUS read back to back across a refusal of `logged`, an ERRCLR of
+  // ERR_DEPTH and an ACC to the full tile `late` accepted `offset` clk edges
+  // after the reg_clk edge that samples the ERRCLR (1 is the first clk edge
+  // after it). `window` gives the clk edges in the reg_clk cycle after that
+  // edge, by whose end the write has acted.
+  task automatic clear_sweep_point(int logged, int late, int offset, int pause,
+                                   output depth_log_t outcome, output int window);
+    bit [31:0] status;
+    bit [31:0] unused;
+    bit        ok;
+    realtime   write_edge;
+    realtime   first_edge;
+    int        reads;
+
+    reg_align();
+    write_edge = reg_drive_time - reg_drive_ns + (2 * SWEEP_READS + 1) * reg_period_ns;
+    first_edge = clk_edge_time + ($floor((write_edge - clk_edge_time) / period_ns) + 1.0) * period_ns;
+    window     = int'($floor((write_edge + reg_period_ns - first_edge) / period_ns)) + 1;
+    stream_commands_done = 1'b0;
+    fork
+      sweep_commands(logged, late, pause, first_edge + (offset - 1) * period_ns);
+    join_none
+
+    repeat (SWEEP_READS) stream_status(status);
+    register_access(1'b1, ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH), 1'b1, unused, ok);
+    if (!ok || time_distance(reg_done_edge, write_edge) > 0.002)
+      fail("bench: ERRCLR not taken at the planned reg_clk edge");
+
+    // To the close, and until the refusal has crossed
+    reads = 0;
+    do begin
+      stream_status(status);
+      reads++;
+      if (reads > 100) fail("bench: clear sweep point still open after 100 reads");
+    end while (status[0] || !stream_commands_done ||
+               reg_edges_after(depth_change_time, reg_done_edge) < VISIBLE_EDGE);
+    outcome = {status[2], status[12], status[11:8]};
+
+    // Emptied for the next point
+    if (outcome.error) begin
+      register_access(1'b1, ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH), 1'b1, unused, ok);
+      do stream_status(status); while (status[0]);
+    end
+    end_stream();
+  endtask
+
+  task automatic stream_reset_commands(int tile, real phase, int pause);
+    offer_counted_acc(tile, 1'b0, "before a core reset");
+    offer_counted_acc(tile, 1'b0, "before a core reset");
+    core_wait(pause);
+    pulse_core_reset(phase, 4);
+    stream_commands_done = 1'b1;
+  endtask
+
+  // STATUS read back to back across two refusals and a core reset at its
+  // minimum length
+  task automatic core_reset_in_stream(int tile, real phase, int pause);
+    bit [31:0] status;
+    int        resets_before;
+
+    resets_before        = core_resets;
+    stream_commands_done = 1'b0;
+    reg_align();
+    fork
+      stream_reset_commands(tile, phase, pause);
+    join_none
+    do stream_status(status);
+    while (!stream_commands_done || reg_edges_after(depth_change_time, reg_done_edge) < VISIBLE_EDGE);
+    end_stream();
+    if (core_resets != resets_before + 1) fail("bench: no core reset in the STATUS stream");
+    if (status[12:1] != 0) fail($sformatf("STATUS reads %h after a core reset", status));
+  endtask
+
+  // Refusals of two full tiles `gap` cycles apart, from an empty log
+  task automatic two_tile_refusals(int first, int second, int gap);
+    bit [31:0] status;
+
+    write_reg(ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH));
+    wait_transfer_closed();
+    offer_counted_acc(first, 1'b0, "first of two");
+    core_wait(gap - 1);
+    offer_counted_acc(second, 1'b0, "second of two");
+    drain_results();
+    wait_status_settled();
+    read_status(status);
+    if (!status[2 + ERROR_DEPTH] || depth_fields(status) != {1'b1, 4'(first)})
+      fail($sformatf("STATUS %h after tiles %0d and %0d were refused %0d cycles apart", status, first,
+                     second, gap));
+  endtask
+
+  // An ACC refused by the depth guard in the clear cycle of an ERR_DEPTH
+  // clear keeps ERR_DEPTH set, with the old tile and DEPTH_MULTI. The bench
+  // cannot see that cycle, so the ACC moves one clk edge at a time across
+  // every edge at which the clear can act, at three reg_clk phases.
+  task automatic test_depth_clear_sweep();
+    real        phases [3] = '{0.15, 0.5, 0.85};
+    int         logged;
+    int         late;
+    int         window;
+    int         hits;
+    string      orders;
+    depth_log_t outcome;
+    depth_log_t on_clear;
+    depth_log_t after_clear;
+
+    logged      = 7 % ENTRIES;
+    late        = 8 % ENTRIES;
+    on_clear    = {1'b1, 1'b1, 4'(logged)};
+    after_clear = {1'b1, 1'b0, 4'(late)};
+    for (int n = 0; n < 3; n++) begin
+      while (model.depth[logged] < DEPTH_LIMIT) offer(make_command(OP_ACC, logged));
+      while (model.depth[late] < DEPTH_LIMIT) offer(make_command(OP_ACC, late));
+      drain_results();
+
+      // Both refused close together, in either order
+      for (int gap = 1; gap <= 4; gap++) begin
+        two_tile_refusals(logged, late, gap);
+        two_tile_refusals(late, logged, gap);
+      end
+      write_reg(ADDR_ERRCLR, 32'(1) << (2 + ERROR_DEPTH));
+      wait_transfer_closed();
+
+      hits   = 0;
+      orders = "";
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        reg_wait_phase(phases[n], 2 * SWEEP_READS);
+        clear_sweep_point(logged, late, offset, (offset - SWEEP_FIRST) % 12, outcome, window);
+
+        // The write acts by the end of the next reg_clk cycle, the core sees
+        // it two or three clk edges later, and clears in the cycle after the
+        // copy cycle. An ACC acts on the errors one edge after its own.
+        if (outcome == DEPTH_LOG_EMPTY) begin
+          orders = {orders, "B"};
+          if (offset > window + 3)
+            fail($sformatf("ACC %0d clk edges after the ERRCLR came before its clear cycle", offset));
+        end else if (outcome == on_clear) begin
+          orders = {orders, "O"};
+          hits++;
+          if (offset < 3 || offset > window + 4)
+            fail($sformatf("ACC %0d clk edges after the ERRCLR met its clear cycle", offset));
+        end else if (outcome == after_clear) begin
+          orders = {orders, "A"};
+          if (offset < 4)
+            fail($sformatf("ACC %0d clk edges after the ERRCLR came after its clear cycle", offset));
+        end else begin
+          fail($sformatf("ACC %0d clk edges after the ERRCLR left %s", offset, depth_text(outcome)));
+        end
+      end
+      $display("depth clear sweep at clk phase %0.2f, offsets %0d to %0d: %s (B before the clear cycle, O on it, A after it)",
+               phases[n], SWEEP_FIRST, SWEEP_LAST, orders);
+      if (hits == 0)
+        fail($sformatf("no ACC refused in the clear cycle of the ERRCLR at clk phase %0.2f", phases[n]));
+
+      core_reset_in_stream(logged, phases[n], 4 + 5 * n);
+      reapply_after_core_reset();
+    end
   endtask
 
   // ==========================================================================
@@ -1624,15 +2005,29 @@
   // ==========================================================================
 
   task automatic test_reset_core();
-    real phases [6] = '{0.13, 0.31, 0.52, 0.71, 0.88, 0.45};
-    int  applies_before;
+    real       phases [6] = '{0.13, 0.31, 0.52, 0.71, 0.88, 0.45};
+    int        applies_before;
+    int        logged;
+    bit [31:0] status;
 
     program_modulus(random_modulus());
-    traffic_errors   = 1'b1;
-    traffic_idle_pct = 5;
+    logged             = 11 % ENTRIES;
+    traffic_errors     = 1'b1;
+    traffic_idle_pct   = 5;
+    traffic_depth_tile = logged;
     start_traffic();
 
     for (int n = 0; n < 6; n++) begin
+      // A logged depth error for the reset to clear
+      if (n % 3 == 0) begin
+        stop_traffic();
+        log_depth_error(logged, 2);
+        start_traffic();
+        wait_status_settled();
+        read_status(status);
+        if (depth_fields(status) != {1'b1, 4'(logged)})
+          fail($sformatf("STATUS %h, DEPTH_TILE should be %0d with DEPTH_MULTI", status, logged));
+      end
       core_wait($urandom_range(40, 160));
       case (n)
         2: begin
@@ -1715,8 +2110,10 @@
     bit [15:0] mu;
 
     program_modulus(random_modulus());
-    traffic_errors   = 1'b1;
-    traffic_idle_pct = 5;
+    traffic_errors     = 1'b1;
+    traffic_idle_pct   = 5;
+    traffic_depth_tile = 13 % ENTRIES;
+    log_depth_error(traffic_depth_tile, 2);
     start_traffic();
 
     for (int n = 0; n < 6; n++) begin
@@ -1768,25 +2165,55 @@
   // Test: reset_min
   // ==========================================================================
 
+  // Register-port reset alone at its minimum length, and a STATUS request
+  // raised in the reg_clk cycle in which reg_rst_n rises
+  task automatic status_after_reg_reset(real offset_ns, depth_log_t logged);
+    bit [31:0] status;
+    bit        ok;
+    int        resets_before;
+
+    resets_before = reg_resets;
+    pulse_reg_reset(offset_ns, 4);
+
+    // Taken as the drive time, so the request goes up at once. The
+    // synchronized reset deasserts at the second edge after the port rises,
+    // or at once in scan mode, and the request is answered at the next edge.
+    reg_drive_time = $realtime;
+    register_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status, ok);
+    if (!ok || reg_resets != resets_before + 1)
+      fail("STATUS request in the first cycle after a register-port reset not answered");
+    if (last_reg_cycles != (scan_mode ? 2 : 4))
+      fail($sformatf("STATUS request in the first cycle after a register-port reset took %0d cycles",
+                     last_reg_cycles));
+    if (!status[1] || status[2] != logged.error || status[12:8] != {logged.multi, logged.tile})
+      fail($sformatf("STATUS reads %h after a register-port reset, expected APPLIED and %s", status,
+                     depth_text(logged)));
+  endtask
+
   task automatic test_reset_min();
     real phases [3] = '{0.21, 0.57, 0.83};
+    int  tiles [3]  = '{5, 10, 15};
 
     program_modulus(random_modulus());
     traffic_errors   = 1'b1;
     traffic_idle_pct = 5;
-    start_traffic();
 
     for (int n = 0; n < 3; n++) begin
-      // Core reset alone
+      // A logged depth error, then traffic that keeps refusing its tile
+      traffic_depth_tile = tiles[n] % ENTRIES;
+      log_depth_error(traffic_depth_tile, 2);
+      start_traffic();
+
+      // Register-port reset alone, which keeps the log
+      core_wait($urandom_range(40, 120));
+      status_after_reg_reset(0.7 + 1.3 * n, {1'b1, 1'b1, 4'(traffic_depth_tile)});
+
+      // Core reset alone, which clears it
       core_wait($urandom_range(40, 120));
       pulse_core_reset(phases[n], 4);
       reapply_after_core_reset();
       if (!accepted_at_rise) fail("held command not accepted in the first cycle of cmd_ready");
 
-      // Register-port reset alone
-      core_wait($urandom_range(40, 120));
-      status_through_reg_reset(0.7 + 1.3 * n, 4);
-
       // Both together
       core_wait($urandom_range(40, 120));
       fork
@@ -1795,11 +2222,16 @@
       join
       reg_wait(2);
       reapply_after_core_reset();
+      core_wait(100);
+      stop_traffic();
       $display("minimum resets at phase %0.2f done, %0d results checked", phases[n], results_checked);
     end
-    core_wait(200);
-    stop_traffic();
     drain_results();
+
+    // In scan mode the synchronized reset is the port
+    scan_mode = 1'b1;
+    status_after_reg_reset(1.7, DEPTH_LOG_EMPTY);
+    scan_mode = 1'b0;
   endtask
 
   // ==========================================================================
@@ -1945,7 +2377,7 @@
     drain_results();
     wait_status_settled();
     read_status(status);
-    if (status[4:0] != 5'b00010)
+    if (status[12:0] != 13'b00010)
       fail($sformatf("STATUS %h after the second APPLY, expected APPLIED alone", status));
     $display("apply after a register-port reset at clk %0.1f ns: %0d results checked", period_ns,
              results_checked);
@@ -1965,6 +2397,8 @@
     $display("test %s: %0d commands, %0d results, %0d refusals, %0d applies, %0d STATUS reads",
              test_name, accepted_commands, results_checked, errors_checked, applies, status_reads);
     $display("test %s: %0d core cycles, %0d register cycles", test_name, core_cycle, reg_cycle);
+    $display("test %s: %0d depth refusals, %0d of them while a clear of ERR_DEPTH was open", test_name,
+             depth_refusals, clear_refusals);
     finished = 1'b1;
     $display("BENCH PASS");
     $finish;
