// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import mxu_pkg::*;

  localparam realtime CLK_PERIOD   = 0.889;
  localparam realtime REG_PERIOD   = 5.0;
  localparam int      RESET_CYCLES = 4;
  localparam int      CHECK_CYCLES = 600;
  localparam int      WAIT_LIMIT   = 200;

  localparam logic [3:0] ADDR_CTRL   = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;
  localparam logic [3:0] ADDR_ERRCLR = 4'd5;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // Every input starts unknown. Data inputs stay unknown whenever their
  // valid or request is low, so that no control output may depend on them.
  logic                   clk;
  logic                   rst_n;
  logic                   cmd_valid;
  wire                    cmd_ready;
  logic [1:0]             cmd_op;
  logic [3:0]             cmd_tile;
  logic [1:0]             cmd_row;
  logic [5:0]             cmd_tag;
  wire                    cmd_err;
  logic [127:0]           opa_data;
  logic [127:0]           opb_data;
  wire                    res_valid;
  wire  [127:0]           res_data;
  wire  [5:0]             res_tag;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic                   reg_req;
  logic                   reg_we;
  logic [3:0]             reg_addr;
  logic [31:0]            reg_wdata;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  sabal_mxu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_op    (cmd_op),
    .cmd_tile  (cmd_tile),
    .cmd_row   (cmd_row),
    .cmd_tag   (cmd_tag),
    .cmd_err   (cmd_err),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock starts at its own delay after the resets are asserted
  int unsigned clk_phase_ps = 300;
  int unsigned reg_phase_ps = 1700;
  realtime     reset_time   = 1.0;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("clk_phase_ps=%d", clk_phase_ps));
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    #(reset_time + clk_phase_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(reset_time + reg_phase_ps / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  bit core_out_of_reset = 1'b0;
  bit regs_out_of_reset = 1'b0;

  initial begin
    #(reset_time);
    rst_n     = 1'b0;
    cmd_valid = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    #(reset_time);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #(RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
    regs_out_of_reset = 1'b1;
  end

  // ==========================================================================
  // Checks at every edge of either clock
  // ==========================================================================

  int checks   = 0;
  int unknowns = 0;

  task automatic check_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      $error("%s is %b at %0t", name, value, $realtime);
    end
  endtask

  int results  = 0;
  int refusals = 0;

  always @(posedge clk) begin
    results  += int'(res_valid === 1'b1);
    refusals += int'(cmd_err === 1'b1);
  end

  always @(clk or reg_clk) begin
    if (core_out_of_reset) begin
      check_known("cmd_ready", cmd_ready);
      check_known("cmd_err", cmd_err);
      check_known("res_valid", res_valid);
    end
    if (regs_out_of_reset) begin
      check_known("reg_ack", reg_ack);
    end
  end

  // ==========================================================================
  // Register requests
  // ==========================================================================

  task automatic register_access(logic write, logic [3:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "no acknowledge to address %0d", address);
      end
    end while (reg_ack !== 1'b1);
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic command(logic [1:0] op, logic [3:0] tile, logic [1:0] row);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_tile  = tile;
    cmd_row   = row;
    cmd_tag   = 6'd5;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op    = 'x;
    cmd_tile  = 'x;
    cmd_row   = 'x;
    cmd_tag   = 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int ready_wait = 0;

  initial begin
    wait (core_out_of_reset && regs_out_of_reset);

    // Apply the staging registers, never written
    register_access(1'b1, ADDR_CTRL, 32'h1);
    while (cmd_ready !== 1'b1 && ready_wait < WAIT_LIMIT) begin
      @(posedge clk);
      ready_wait++;
    end
    if (cmd_ready !== 1'b1) begin
      $fatal(1, "cmd_ready did not rise after the apply");
    end

    // One of each operation and a refused code
    command(OP_ACC, 4'd0, 2'd0);
    command(OP_READ, 4'd0, 2'd0);
    command(OP_ZERO, 4'd0, 2'd0);
    command(2'b11, 4'd1, 2'd0);

    // Error clear and status read
    register_access(1'b1, ADDR_ERRCLR, 32'h1c);
    register_access(1'b0, ADDR_STATUS, 'x);
  end

  initial begin
    wait (core_out_of_reset);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (!regs_out_of_reset) begin
      $fatal(1, "register-port reset still asserted");
    end
    if (unknowns > 0) begin
      $fatal(1, "%0d of %0d checks found an unknown control output", unknowns, checks);
    end
    if (results != 1 || refusals != 1) begin
      $fatal(1, "%0d results and %0d refusals seen, one of each expected", results, refusals);
    end
    $display("RESET-X PASS: %0d checks, clk phase %0d ps, reg_clk phase %0d ps",
             checks, clk_phase_ps, reg_phase_ps);
    $finish;
  end

endmodule
