Depth error log in STATUS: RTL

The core logs the tile of the first ACC refused while ERR_DEPTH is clear and
sets a second bit for every later refusal. Both cross to reg_clk through
two-flop synchronizers beside ERR_DEPTH, held still for two cycles around
every change of the published ERR_DEPTH, and STATUS returns them in bits 12:8
while the synchronized ERR_DEPTH is set.

--- a/rtl/mxu_ingress.sv
+++ b/rtl/mxu_ingress.sv
@@ -29,9 +29,11 @@
   input  logic                  staged_apply,
   input  logic [2:0]            staged_clear,
 
-  // Status levels: errors are {tile, op, depth}
+  // Status levels: errors are {tile, op, depth}, and the depth error log
   output logic                  applied,
-  output logic [2:0]            errors,
+  output logic [2:0]            status_errors,
+  output logic [3:0]            status_depth_tile,
+  output logic                  status_depth_multi,
 
   // Tile broadcast
   output logic [3:0]            tile_rst_n,
@@ -86,6 +88,18 @@
   logic [4:0]      drain_count;
   logic            issue_load;
   logic [2:0]      clear_now;
+  logic [2:0]      errors;
+  logic [2:0]      errors_next;
+
+  logic            depth_log_write;
+  logic [3:0]      depth_tile_log;
+  logic            depth_multi;
+  logic            depth_error_d1;
+  logic            depth_error_d2;
+  logic            depth_error_out;
+  logic            depth_error_out_d1;
+  logic [3:0]      depth_tile_out;
+  logic            depth_multi_out;
 
   logic [31:0]     q_copy;
   logic [31:0]     qinv_copy;
@@ -194,14 +208,89 @@
 
   assign clear_now = (state == SEQ_CLEAR) ? clear_copy : 3'b000;
 
+  assign errors_next = (errors & ~clear_now) | {error_tile, error_op, error_depth};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       errors <= '0;
     end else begin
-      errors <= (errors & ~clear_now) | {error_tile, error_op, error_depth};
+      errors <= errors_next;
+    end
+  end
+
+  // ==========================================================================
+  // Depth error log
+  // ==========================================================================
+
+  // The tile of the first ACC refused while ERR_DEPTH is clear. A refusal in
+  // the cycle of a clear keeps ERR_DEPTH set, so it keeps the logged tile too.
+  assign depth_log_write = error_depth & ~errors[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      depth_tile_log <= '0;
+    end else if (depth_log_write) begin
+      depth_tile_log <= tile_p0;
+    end else if (clear_now[0] && !error_depth) begin
+      depth_tile_log <= '0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      depth_multi <= 1'b0;
+    end else begin
+      depth_multi <= (depth_multi & ~clear_now[0]) | (error_depth & errors[0]);
+    end
+  end
+
+  // The tile crosses to reg_clk beside ERR_DEPTH, bit by bit. The published
+  // error rises three cycles after the sticky one and falls with it, and the
+  // published tile moves only after the published error has been low for two
+  // cycles, so a tile change and an error change always reach the
+  // synchronizers more than the crossing's 889 ps bound apart.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      depth_error_d1  <= 1'b0;
+      depth_error_d2  <= 1'b0;
+      depth_error_out <= 1'b0;
+    end else begin
+      depth_error_d1  <= errors[0];
+      depth_error_d2  <= depth_error_d1;
+      depth_error_out <= errors_next[0] & errors[0] & depth_error_d1 & depth_error_d2;
+    end
+  end
+
+  // No reset, so that a core reset also clears the published tile and the
+  // published DEPTH_MULTI two cycles after the published error
+  always_ff @(posedge clk) begin
+    depth_error_out_d1 <= depth_error_out;
+    if (!depth_error_out && !depth_error_out_d1) begin
+      depth_tile_out <= depth_tile_log;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    depth_multi_out <= depth_multi | (depth_multi_out & (depth_error_out | depth_error_out_d1));
+  end
+
+  assign status_errors      = {errors[2:1], depth_error_out};
+  assign status_depth_tile  = depth_tile_out;
+  assign status_depth_multi = depth_multi_out;
+
+  // The crossing relies on these, and the bench sees only their reads
+  log_still_after_error_falls : assert property (@(posedge clk) disable iff (!rst_n)
+    $changed(depth_tile_out) || $fell(depth_multi_out) |-> !$past(depth_error_out) && !$past(depth_error_out, 2));
+
+  log_still_before_error_rises : assert property (@(posedge clk) disable iff (!rst_n)
+    $rose(depth_error_out) |-> $stable(depth_tile_out) && $past($stable(depth_tile_out)));
+
+  // Also in a core reset, once the log is known
+  log_still_as_error_falls : assert property (@(posedge clk)
+    ($fell(depth_error_out) || $past($fell(depth_error_out)))
+    && !$isunknown($past({depth_tile_out, depth_multi_out}))
+    |-> $stable(depth_tile_out) && !$fell(depth_multi_out));
+
   // ==========================================================================
   // Transfer sequencing
   // ==========================================================================
--- a/rtl/mxu_regs.sv
+++ b/rtl/mxu_regs.sv
@@ -27,7 +27,9 @@
 
   // Core status levels, not yet synchronized: errors are {tile, op, depth}
   input  logic        core_applied,
-  input  logic [2:0]  core_errors
+  input  logic [2:0]  core_errors,
+  input  logic [3:0]  core_depth_tile,
+  input  logic        core_depth_multi
 );
 
   localparam logic [3:0] ADDR_Q      = 4'd0;
@@ -41,6 +43,7 @@
   logic        ack_q;
   logic        busy;
   logic [3:0]  status_sync;
+  logic [4:0]  depth_sync;
   logic        transfer_address;
   logic        held;
   logic        answer;
@@ -129,13 +132,28 @@
     .q   (status_sync)
   );
 
+  // The depth log is read only while the synchronized ERR_DEPTH is set. The
+  // core keeps it still for two cycles around every ERR_DEPTH change.
+  mxu_sync #(
+    .WIDTH (5)
+  ) u_sync_depth (
+    .clk (reg_clk),
+    .d   ({core_depth_multi, core_depth_tile}),
+    .q   (depth_sync)
+  );
+
   always_comb begin
     read_data = '0;
     case (reg_addr)
       ADDR_Q:      read_data = staged_q;
       ADDR_QINV:   read_data = staged_qinv;
       ADDR_MU:     read_data[15:0] = staged_mu;
-      ADDR_STATUS: read_data[4:0] = {status_sync, busy};
+      ADDR_STATUS: begin
+        read_data[4:0] = {status_sync, busy};
+        if (status_sync[1]) begin
+          read_data[12:8] = depth_sync;
+        end
+      end
       ADDR_CONFIG: read_data[4:0] = 5'(ENTRIES);
       default:     read_data = '0;
     endcase
--- a/rtl/sabal_mxu.sv
+++ b/rtl/sabal_mxu.sv
@@ -59,6 +59,8 @@
   logic [2:0]                          staged_clear;
   logic                                applied;
   logic [2:0]                          errors;
+  logic [3:0]                          depth_tile;
+  logic                                depth_multi;
 
   logic [3:0]                          tile_rst_n;
   logic                                tile_acc;
@@ -99,23 +101,25 @@
   // ==========================================================================
 
   mxu_regs u_regs (
-    .reg_clk        (reg_clk),
-    .rst_n          (regs_rst_n),
-    .reg_req        (reg_req),
-    .reg_we         (reg_we),
-    .reg_addr       (reg_addr),
-    .reg_wdata      (reg_wdata),
-    .reg_ack        (reg_ack),
-    .reg_rdata      (reg_rdata),
-    .transfer_start (transfer_start),
-    .transfer_open  (transfer_open),
-    .staged_q       (staged_q),
-    .staged_qinv    (staged_qinv),
-    .staged_mu      (staged_mu),
-    .staged_apply   (staged_apply),
-    .staged_clear   (staged_clear),
-    .core_applied   (applied),
-    .core_errors    (errors)
+    .reg_clk          (reg_clk),
+    .rst_n            (regs_rst_n),
+    .reg_req          (reg_req),
+    .reg_we           (reg_we),
+    .reg_addr         (reg_addr),
+    .reg_wdata        (reg_wdata),
+    .reg_ack          (reg_ack),
+    .reg_rdata        (reg_rdata),
+    .transfer_start   (transfer_start),
+    .transfer_open    (transfer_open),
+    .staged_q         (staged_q),
+    .staged_qinv      (staged_qinv),
+    .staged_mu        (staged_mu),
+    .staged_apply     (staged_apply),
+    .staged_clear     (staged_clear),
+    .core_applied     (applied),
+    .core_errors      (errors),
+    .core_depth_tile  (depth_tile),
+    .core_depth_multi (depth_multi)
   );
 
   mxu_handshake u_handshake (
@@ -135,40 +139,42 @@
   // ==========================================================================
 
   mxu_ingress u_ingress (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .cmd_valid    (cmd_valid),
-    .cmd_ready    (cmd_ready),
-    .cmd_op       (cmd_op),
-    .cmd_tile     (cmd_tile),
-    .cmd_row      (cmd_row),
-    .cmd_tag      (cmd_tag),
-    .cmd_err      (cmd_err),
-    .opa_data     (opa_data),
-    .opb_data     (opb_data),
-    .request_seen (request_seen),
-    .core_idle    (core_idle),
-    .core_done    (core_done),
-    .staged_q     (staged_q),
-    .staged_qinv  (staged_qinv),
-    .staged_mu    (staged_mu),
-    .staged_apply (staged_apply),
-    .staged_clear (staged_clear),
-    .applied      (applied),
-    .errors       (errors),
-    .tile_rst_n   (tile_rst_n),
-    .tile_acc     (tile_acc),
-    .tile_read    (tile_read),
-    .tile_zero    (tile_zero),
-    .tile_load    (tile_load),
-    .tile_entry   (tile_entry),
-    .tile_a       (tile_a),
-    .tile_b       (tile_b),
-    .read_valid   (read_valid),
-    .read_row     (read_row),
-    .read_tag     (read_tag),
-    .modulus_q    (modulus_q),
-    .modulus_mu   (modulus_mu)
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .cmd_valid          (cmd_valid),
+    .cmd_ready          (cmd_ready),
+    .cmd_op             (cmd_op),
+    .cmd_tile           (cmd_tile),
+    .cmd_row            (cmd_row),
+    .cmd_tag            (cmd_tag),
+    .cmd_err            (cmd_err),
+    .opa_data           (opa_data),
+    .opb_data           (opb_data),
+    .request_seen       (request_seen),
+    .core_idle          (core_idle),
+    .core_done          (core_done),
+    .staged_q           (staged_q),
+    .staged_qinv        (staged_qinv),
+    .staged_mu          (staged_mu),
+    .staged_apply       (staged_apply),
+    .staged_clear       (staged_clear),
+    .applied            (applied),
+    .status_errors      (errors),
+    .status_depth_tile  (depth_tile),
+    .status_depth_multi (depth_multi),
+    .tile_rst_n         (tile_rst_n),
+    .tile_acc           (tile_acc),
+    .tile_read          (tile_read),
+    .tile_zero          (tile_zero),
+    .tile_load          (tile_load),
+    .tile_entry         (tile_entry),
+    .tile_a             (tile_a),
+    .tile_b             (tile_b),
+    .read_valid         (read_valid),
+    .read_row           (read_row),
+    .read_tag           (read_tag),
+    .modulus_q          (modulus_q),
+    .modulus_mu         (modulus_mu)
   );
 
   // ==========================================================================
