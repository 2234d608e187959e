// ============================================================================
// mxu_regs.sv : register port in the reg_clk domain
// ============================================================================

module mxu_regs
  import mxu_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Transfer to the core
  output logic        transfer_start,
  input  logic        transfer_open,
  output logic [31:0] staged_q,
  output logic [31:0] staged_qinv,
  output logic [15:0] staged_mu,
  output logic        staged_apply,
  output logic [2:0]  staged_clear,

  // Core status levels, not yet synchronized: errors are {tile, op, depth}
  input  logic        core_applied,
  input  logic [2:0]  core_errors,
  input  logic [3:0]  core_depth_tile,
  input  logic        core_depth_multi
);

  localparam logic [3:0] ADDR_Q        = 4'd0;
  localparam logic [3:0] ADDR_QINV     = 4'd1;
  localparam logic [3:0] ADDR_MU       = 4'd2;
  localparam logic [3:0] ADDR_CTRL     = 4'd3;
  localparam logic [3:0] ADDR_STATUS   = 4'd4;
  localparam logic [3:0] ADDR_ERRCLR   = 4'd5;
  localparam logic [3:0] ADDR_CONFIG   = 4'd6;
  localparam logic [3:0] ADDR_REVISION = 4'd7;

  localparam logic [11:0] REVISION = {REVISION_METAL, REVISION_RELEASE};

  logic        ack_q;
  logic        busy;
  logic [3:0]  status_sync;
  logic [4:0]  depth_sync;
  logic        transfer_address;
  logic        held;
  logic        answer;
  logic [31:0] read_q;
  logic        write;
  logic        staging_write;
  logic        apply_write;
  logic        clear_write;
  logic [31:0] read_data;
  logic [11:0] revision;

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  // A write that could disturb an open transfer waits, unanswered, until the
  // transfer closes. The host holds the request meanwhile. Nothing is
  // answered in reset, or a staging write would land without an acknowledge.
  assign transfer_address = (reg_addr == ADDR_Q)
                          | (reg_addr == ADDR_QINV)
                          | (reg_addr == ADDR_MU)
                          | (reg_addr == ADDR_CTRL)
                          | (reg_addr == ADDR_ERRCLR);
  assign held   = reg_we & transfer_address & transfer_open;
  assign answer = rst_n & reg_req & ~ack_q & ~held;
  assign write  = answer & reg_we;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= answer;
    end
  end

  assign reg_ack = ack_q & rst_n;

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  // Written at the edge that completes the write, under the acknowledge
  // register, because the register-port reset asserts between reg_clk edges
  // and, in the enable of these registers without reset, could write part of
  // a word. The host still presents the write at that edge.
  assign staging_write = ack_q & reg_we;

  always_ff @(posedge reg_clk) begin
    if (staging_write && reg_addr == ADDR_Q) begin
      staged_q <= reg_wdata;
    end
    if (staging_write && reg_addr == ADDR_QINV) begin
      staged_qinv <= reg_wdata;
    end
    if (staging_write && reg_addr == ADDR_MU) begin
      staged_mu <= reg_wdata[15:0];
    end
  end

  // ==========================================================================
  // Transfer start and BUSY
  // ==========================================================================

  assign apply_write    = write & (reg_addr == ADDR_CTRL) & reg_wdata[0];
  assign clear_write    = write & (reg_addr == ADDR_ERRCLR) & (|reg_wdata[4:2]);
  assign transfer_start = apply_write | clear_write;

  always_ff @(posedge reg_clk) begin
    if (transfer_start) begin
      staged_apply <= apply_write;
      staged_clear <= reg_wdata[4:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (transfer_start) begin
      busy <= 1'b1;
    end else if (!transfer_open) begin
      busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Status and read data
  // ==========================================================================

  mxu_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk (reg_clk),
    .d   ({core_errors, core_applied}),
    .q   (status_sync)
  );

  // The depth log is read only while the synchronized ERR_DEPTH is set. The
  // core keeps it still for two cycles around every ERR_DEPTH change.
  mxu_sync #(
    .WIDTH (5)
  ) u_sync_depth (
    .clk (reg_clk),
    .d   ({core_depth_multi, core_depth_tile}),
    .q   (depth_sync)
  );

  // Each bit of REVISION is its own tie-cell pair
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_revision
    mxu_constant #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .q (revision[bit_index])
    );
  end

  always_comb begin
    read_data = '0;
    case (reg_addr)
      ADDR_Q:        read_data = staged_q;
      ADDR_QINV:     read_data = staged_qinv;
      ADDR_MU:       read_data[15:0] = staged_mu;
      ADDR_STATUS:   begin
        read_data[4:0] = {status_sync, busy};
        if (status_sync[1]) begin
          read_data[12:8] = depth_sync;
        end
      end
      ADDR_CONFIG:   read_data[4:0] = 5'(ENTRIES);
      ADDR_REVISION: read_data[11:0] = revision;
      default:       read_data = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (answer && !reg_we) begin
      read_q <= read_data;
    end else begin
      read_q <= '0;
    end
  end

  // Gated by the acknowledge, so that the bus is zero at once when the
  // register-port reset cuts an answer short.
  assign reg_rdata = read_q & {32{reg_ack}};

endmodule
