// ============================================================================
// mxu_ingress.sv : command input, decode and modulus load sequencing
// ============================================================================

module mxu_ingress
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command port
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [1:0]            cmd_op,
  input  logic [3:0]            cmd_tile,
  input  logic [1:0]            cmd_row,
  input  logic [5:0]            cmd_tag,
  output logic                  cmd_err,
  input  logic [127:0]          opa_data,
  input  logic [127:0]          opb_data,

  // Transfer from the register port
  input  logic                  request_seen,
  output logic                  core_idle,
  output logic                  core_done,
  input  logic [31:0]           staged_q,
  input  logic [31:0]           staged_qinv,
  input  logic [15:0]           staged_mu,
  input  logic                  staged_apply,
  input  logic [2:0]            staged_clear,

  // Status levels: errors are {tile, op, depth}, and the depth error log
  output logic                  applied,
  output logic [2:0]            status_errors,
  output logic [3:0]            status_depth_tile,
  output logic                  status_depth_multi,

  // Tile broadcast
  output logic [3:0]            tile_rst_n,
  output logic                  tile_acc,
  output logic [3:0]            tile_read,
  output logic                  tile_zero,
  output logic                  tile_load,
  output logic [ENTRY_BITS-1:0] tile_entry,
  output logic [3:0][31:0]      tile_a,
  output logic [3:0][31:0]      tile_b,

  // Readout
  output logic                  read_valid,
  output logic [1:0]            read_row,
  output logic [5:0]            read_tag,
  output logic [31:0]           modulus_q,
  output logic [15:0]           modulus_mu
);

  localparam int DRAIN_CYCLES = 20;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_CLEAR,
    SEQ_DRAIN,
    SEQ_FINISH
  } sequence_t;

  logic            ready_q;
  logic            accept;

  logic            valid_p0;
  logic [1:0]      op_p0;
  logic [3:0]      tile_p0;
  logic [1:0]      row_p0;
  logic [5:0]      tag_p0;
  logic [3:0][31:0] opa_p0;
  logic [3:0][31:0] opb_p0;

  logic            op_reserved;
  logic            tile_outside;
  logic            depth_full;
  logic            legal;
  logic            error_op;
  logic            error_tile;
  logic            error_depth;
  logic            accept_acc;
  logic            accept_read;
  logic            accept_zero;
  logic            broadcast_enable;
  logic            broadcast_clk;
  logic [3:0]      tile_a_clk;
  logic [3:0]      tile_b_clk;

  sequence_t       state;
  logic [4:0]      drain_count;
  logic            issue_load;
  logic [2:0]      clear_now;
  logic [2:0]      errors;
  logic [2:0]      errors_next;

  logic            depth_log_write;
  logic [3:0]      depth_tile_log;
  logic            depth_multi;
  logic            depth_error_d1;
  logic            depth_error_d2;
  logic            depth_error_out;
  logic            depth_error_out_d1;
  logic [3:0]      depth_tile_out;
  logic            depth_multi_out;

  logic [31:0]     q_copy;
  logic [31:0]     qinv_copy;
  logic [15:0]     mu_copy;
  logic            apply_copy;
  logic [2:0]      clear_copy;

  // ==========================================================================
  // P0 input registers
  // ==========================================================================

  assign cmd_ready = ready_q & rst_n;
  assign accept    = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p0 <= 1'b0;
    end else begin
      valid_p0 <= accept;
    end
  end

  // Loaded in every cycle to keep cmd_valid off their enables. P1 uses
  // them only beside valid_p0, and its broadcast registers load them only
  // with a command or the LOAD. A gate on cmd_valid would move these port
  // registers a gate's lead off the other port registers.
  always_ff @(posedge clk) begin
    op_p0   <= cmd_op;
    tile_p0 <= cmd_tile;
    row_p0  <= cmd_row;
    tag_p0  <= cmd_tag;
    opa_p0  <= opa_data;
    opb_p0  <= opb_data;
  end

  // ==========================================================================
  // P1 decode and depth guard
  // ==========================================================================

  assign op_reserved  = op_p0 == 2'b11;
  assign tile_outside = 32'(tile_p0) >= ENTRIES;
  assign legal        = valid_p0 & ~op_reserved & ~tile_outside;

  assign error_op    = valid_p0 & op_reserved;
  assign error_tile  = valid_p0 & ~op_reserved & tile_outside;
  assign error_depth = legal & (op_p0 == OP_ACC) & depth_full;

  assign accept_acc  = legal & (op_p0 == OP_ACC) & ~depth_full;
  assign accept_read = legal & (op_p0 == OP_READ);
  assign accept_zero = legal & (op_p0 == OP_ZERO);

  mxu_depth_guard u_depth_guard (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile      (tile_p0),
    .row       (row_p0),
    .acc       (accept_acc),
    .read      (accept_read),
    .zero      (accept_zero),
    .clear_all (tile_load),
    .full      (depth_full)
  );

  // ==========================================================================
  // P1 broadcast registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_acc   <= 1'b0;
      tile_read  <= '0;
      tile_zero  <= 1'b0;
      tile_load  <= 1'b0;
      read_valid <= 1'b0;
      cmd_err    <= 1'b0;
    end else begin
      tile_acc   <= accept_acc;
      tile_read  <= {4{accept_read}} & (4'b0001 << row_p0);
      tile_zero  <= accept_zero;
      tile_load  <= issue_load;
      read_valid <= accept_read;
      cmd_err    <= error_op | error_tile | error_depth;
    end
  end

  // Loaded with each accepted command and with the LOAD. The tiles and the
  // readout read them only beside the control bits loaded at the same edge.
  assign broadcast_enable = valid_p0 | issue_load;

  mxu_clock_gate u_broadcast_gate (
    .clk     (clk),
    .en      (broadcast_enable),
    .test_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    tile_entry <= tile_p0[ENTRY_BITS-1:0];
    read_row   <= row_p0;
    read_tag   <= tag_p0;
  end

  // A LOAD puts q on every row lane and q' on every column lane
  for (genvar i = 0; i < 4; i++) begin : g_lane
    mxu_clock_gate u_tile_a_gate (
      .clk     (clk),
      .en      (broadcast_enable),
      .test_en (scan_en),
      .gclk    (tile_a_clk[i])
    );

    mxu_clock_gate u_tile_b_gate (
      .clk     (clk),
      .en      (broadcast_enable),
      .test_en (scan_en),
      .gclk    (tile_b_clk[i])
    );

    always_ff @(posedge tile_a_clk[i]) begin
      tile_a[i] <= issue_load ? q_copy : opa_p0[i];
    end

    always_ff @(posedge tile_b_clk[i]) begin
      tile_b[i] <= issue_load ? qinv_copy : opb_p0[i];
    end
  end

  // One reset register per tile row
  always_ff @(posedge clk) begin
    tile_rst_n <= {4{rst_n}};
  end

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  assign clear_now = (state == SEQ_CLEAR) ? clear_copy : 3'b000;

  assign errors_next = (errors & ~clear_now) | {error_tile, error_op, error_depth};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= errors_next;
    end
  end

  // ==========================================================================
  // Depth error log
  // ==========================================================================

  // The tile of the first ACC refused while ERR_DEPTH is clear. A refusal in
  // the cycle of a clear keeps ERR_DEPTH set, so it keeps the logged tile too.
  assign depth_log_write = error_depth & ~errors[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_tile_log <= '0;
    end else if (depth_log_write) begin
      depth_tile_log <= tile_p0;
    end else if (clear_now[0] && !error_depth) begin
      depth_tile_log <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_multi <= 1'b0;
    end else begin
      depth_multi <= (depth_multi & ~clear_now[0]) | (error_depth & errors[0]);
    end
  end

  // The tile crosses to reg_clk beside ERR_DEPTH, bit by bit. The published
  // error rises three cycles after the sticky one and falls with it, and the
  // published tile moves only after the published error has been low for two
  // cycles, so a tile change and an error change always reach the
  // synchronizers more than the crossing's 889 ps bound apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_error_d1  <= 1'b0;
      depth_error_d2  <= 1'b0;
      depth_error_out <= 1'b0;
    end else begin
      depth_error_d1  <= errors[0];
      depth_error_d2  <= depth_error_d1;
      depth_error_out <= errors_next[0] & errors[0] & depth_error_d1 & depth_error_d2;
    end
  end

  // No reset, so that a core reset also clears the published tile and the
  // published DEPTH_MULTI two cycles after the published error
  always_ff @(posedge clk) begin
    depth_error_out_d1 <= depth_error_out;
    if (!depth_error_out && !depth_error_out_d1) begin
      depth_tile_out <= depth_tile_log;
    end
  end

  always_ff @(posedge clk) begin
    depth_multi_out <= depth_multi | (depth_multi_out & (depth_error_out | depth_error_out_d1));
  end

  assign status_errors      = {errors[2:1], depth_error_out};
  assign status_depth_tile  = depth_tile_out;
  assign status_depth_multi = depth_multi_out;

  // The crossing relies on these, and the bench sees only their reads
  log_still_after_error_falls : assert property (@(posedge clk) disable iff (!rst_n)
    $changed(depth_tile_out) || $fell(depth_multi_out) |-> !$past(depth_error_out) && !$past(depth_error_out, 2));

  log_still_before_error_rises : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(depth_error_out) |-> $stable(depth_tile_out) && $past($stable(depth_tile_out)));

  // Also in a core reset, once the log is known
  log_still_as_error_falls : assert property (@(posedge clk)
    ($fell(depth_error_out) || $past($fell(depth_error_out)))
    && !$isunknown($past({depth_tile_out, depth_multi_out}))
    |-> $stable(depth_tile_out) && !$fell(depth_multi_out));

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================

  // Only this copy is used. The staged values are stable while the request
  // is high, so staged_apply below sees the same value as apply_copy.
  always_ff @(posedge clk) begin
    if (request_seen) begin
      q_copy     <= staged_q;
      qinv_copy  <= staged_qinv;
      mu_copy    <= staged_mu;
      apply_copy <= staged_apply;
      clear_copy <= staged_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (request_seen) begin
            state <= staged_apply ? SEQ_DRAIN : SEQ_CLEAR;
          end
        end
        SEQ_CLEAR: begin
          state <= SEQ_FINISH;
        end
        SEQ_DRAIN: begin
          if (drain_count == '0) begin
            state <= SEQ_FINISH;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // The last command before the LOAD is the one accepted at the copy edge.
  // It reaches R4 18 edges later, and the LOAD enters P1 20 edges later.
  always_ff @(posedge clk) begin
    if (state == SEQ_IDLE) begin
      drain_count <= 5'(DRAIN_CYCLES - 1);
    end else if (state == SEQ_DRAIN) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign issue_load = (state == SEQ_DRAIN) && (drain_count == '0);
  assign core_idle  = state == SEQ_IDLE;
  assign core_done  = state == SEQ_FINISH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (request_seen && staged_apply) begin
      ready_q <= 1'b0;
    end else if (core_done && apply_copy) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= 1'b0;
    end else if (issue_load) begin
      applied <= 1'b1;
    end
  end

  assign modulus_q  = q_copy;
  assign modulus_mu = mu_copy;

endmodule
