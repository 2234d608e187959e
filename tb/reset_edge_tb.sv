// ============================================================================
// reset_edge_tb.sv : reset fall stepped across a register-loading edge
// ============================================================================

`timescale 1ns/1ps

module reset_edge_tb;

  import mxu_pkg::*;
  import mxu_tb_pkg::*;

  localparam int CLK_PERIOD_PS = 889;
  localparam int REG_PERIOD_PS = 5000;
  localparam int REG_PHASE_PS  = 1237;
  localparam int RESET_CYCLES  = 8;
  localparam int WAIT_LIMIT    = 400;
  localparam int TIME_LIMIT_NS = 40000;

  // Inputs are driven this long after a port edge: past the clock's mean
  // arrival inside, where the port budgets start, and within them
  localparam int CORE_DRIVE_PS = 450;
  localparam int REG_DRIVE_PS  = 1500;

  localparam bit [3:0] ADDR_Q    = 4'd0;
  localparam bit [3:0] ADDR_QINV = 4'd1;
  localparam bit [3:0] ADDR_MU   = 4'd2;
  localparam bit [3:0] ADDR_CTRL = 4'd3;

  // q = 2^31 - 1, so 2^32 mod q = 2 and an ACC of a = 2 with b leaves b
  // itself in the entry, reduced. Old and new results then differ in all
  // 31 bits that a residue can have in each lane, and in every tag bit.
  localparam bit [31:0]  MODULUS    = 32'h7fff_ffff;
  localparam bit [127:0] OPERAND_A  = {4{32'd2}};
  localparam bit [127:0] OLD_LANES  = {32'h4ccc_cccc, 32'h3333_3333, 32'h2aaa_aaaa, 32'h5555_5555};
  localparam bit [127:0] NEW_LANES  = {32'h3333_3333, 32'h4ccc_cccc, 32'h5555_5555, 32'h2aaa_aaaa};
  localparam bit [3:0]   OLD_TILE   = 4'd3;
  localparam bit [3:0]   NEW_TILE   = 4'd12;
  localparam bit [1:0]   ROW        = 2'd2;
  localparam bit [5:0]   OLD_TAG    = 6'b010101;
  localparam bit [5:0]   NEW_TAG    = 6'b101010;

  // Staging values of the register-port case, apart in every bit
  localparam bit [31:0] FIRST_Q  = 32'ha5c3_0f96;
  localparam bit [31:0] SECOND_Q = ~FIRST_Q;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                   clk       = 1'b0;
  logic                   rst_n     = 1'b0;
  logic                   cmd_valid = 1'b0;
  wire                    cmd_ready;
  logic [1:0]             cmd_op    = '0;
  logic [3:0]             cmd_tile  = '0;
  logic [1:0]             cmd_row   = '0;
  logic [5:0]             cmd_tag   = '0;
  wire                    cmd_err;
  logic [127:0]           opa_data  = '0;
  logic [127:0]           opb_data  = '0;
  wire                    res_valid;
  wire  [127:0]           res_data;
  wire  [5:0]             res_tag;
  logic                   reg_clk   = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   reg_req   = 1'b0;
  logic                   reg_we    = 1'b0;
  logic [3:0]             reg_addr  = '0;
  logic [31:0]            reg_wdata = '0;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  logic                   scan_en   = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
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
  // Settings
  // ==========================================================================

  string test_case  = "core";
  int    offset_ps  = 0;
  int    write_edge = 1;
  string point;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("edge=%d", write_edge));
    point = test_case == "core" ? $sformatf("core offset %0d ps", offset_ps)
                                : $sformatf("reg edge %0d offset %0d ps", write_edge, offset_ps);
  end

  function automatic void cannot_run(string reason);
    $display("RESET-EDGE ERROR %s: %s at %0t", point, reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  initial begin
    #(TIME_LIMIT_NS * 1ns);
    cannot_run("time limit");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(CLK_PERIOD_PS * 1ps);
    forever begin
      clk = 1'b1;
      #((CLK_PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
      #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin
    #(REG_PHASE_PS * 1ps);
    forever begin
      reg_clk = 1'b1;
      #((REG_PERIOD_PS / 2) * 1ps);
      reg_clk = 1'b0;
      #((REG_PERIOD_PS / 2) * 1ps);
    end
  end

  // Outputs are read at a port edge, before that edge's launch reaches
  // them, and inputs change a drive delay after it
  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_drive();
    @(posedge clk);
    #(CORE_DRIVE_PS * 1ps);
  endtask

  task automatic reg_drive();
    @(posedge reg_clk);
    #(REG_DRIVE_PS * 1ps);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(bit write, bit [3:0] address, bit [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;

    reg_drive();
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : '0;
    do begin
      @(posedge reg_clk);
      if (++waited > WAIT_LIMIT) cannot_run($sformatf("no acknowledge at address %0d", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(REG_DRIVE_PS * 1ps);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic register_write(bit [3:0] address, bit [31:0] data);
    logic [31:0] unused;

    register_access(1'b1, address, data, unused);
  endtask

  // ==========================================================================
  // Commands and results
  // ==========================================================================

  // Returns the time of the port edge that accepts the command
  task automatic command(bit [1:0] op, bit [3:0] tile, bit [5:0] tag, bit [127:0] b,
                         output realtime accepted);
    int waited = 0;

    core_drive();
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_tile  = tile;
    cmd_row   = ROW;
    cmd_tag   = tag;
    opa_data  = OPERAND_A;
    opb_data  = b;
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) cannot_run("command not accepted");
    end while (cmd_ready !== 1'b1);
    accepted = $realtime;
    #(CORE_DRIVE_PS * 1ps);
    cmd_valid = 1'b0;
  endtask

  // Returns the result and the time of the edge that loaded it into R4
  task automatic wait_result(bit [5:0] tag, output logic [133:0] result, output realtime loaded);
    int waited = 0;

    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) cannot_run($sformatf("no result with tag %0d", tag));
    end while (res_valid !== 1'b1 || res_tag !== tag);
    result = {res_tag, res_data};
    loaded = $realtime - CLK_PERIOD_PS * 1ps;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic core_reset();
    rst_n = 1'b0;
    core_edges(RESET_CYCLES);
    #(CORE_DRIVE_PS * 1ps);
    rst_n = 1'b1;
    core_edges(4);
  endtask

  task automatic apply_modulus();
    int waited = 0;

    register_write(ADDR_Q, MODULUS);
    register_write(ADDR_QINV, negative_inverse(MODULUS));
    register_write(ADDR_MU, 32'(barrett_constant(MODULUS)));
    register_write(ADDR_CTRL, 32'h1);
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) cannot_run("cmd_ready did not rise after the apply");
    end while (cmd_ready !== 1'b1);
  endtask

  // Both resets from the start, then both released at their drive times
  task automatic bring_up();
    fork
      core_reset();
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_DRIVE_PS * 1ps);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
      end
    join
  endtask

  // ==========================================================================
  // Whole-word check
  // ==========================================================================

  // The value seen must be one of the two words in every bit. An unknown
  // bit, from a timing check or from anything else, is neither.
  function automatic string compare(int width, logic [133:0] seen, logic [133:0] earlier, logic [133:0] later,
                                    string earlier_name, string later_name, output bit whole);
    logic [133:0] unknown;
    logic [133:0] from_later;
    logic [133:0] from_earlier;
    logic [133:0] differ;

    whole = 1'b1;
    if (seen === earlier) return earlier_name;
    if (seen === later) return later_name;

    whole       = 1'b0;
    differ      = earlier ^ later;
    unknown     = '0;
    from_later  = '0;
    from_earlier = '0;
    for (int i = 0; i < 134; i++) begin
      if ($isunknown(seen[i])) unknown[i] = 1'b1;
      else if (differ[i] && seen[i] === later[i]) from_later[i] = 1'b1;
      else if (differ[i] && seen[i] === earlier[i]) from_earlier[i] = 1'b1;
    end
    return $sformatf("MIX, %0d bits %s, %0d %s, %0d unknown; seen %s, %s bits %s, unknown bits %s",
                     $countones(from_earlier), earlier_name, $countones(from_later), later_name,
                     $countones(unknown), hex(width, seen), later_name, hex(width, from_later),
                     hex(width, unknown));
  endfunction

  function automatic string hex(int width, logic [133:0] value);
    string text;

    text = $sformatf("%h", value);
    return text.substr(text.len() - (width + 3) / 4, text.len() - 1);
  endfunction

  // ==========================================================================
  // Core reset across the edge that loads R4
  // ==========================================================================

  logic [133:0] old_result;
  logic [133:0] new_result;
  int           load_edges;
  realtime      load_time;

  task automatic results_pair(bit stepped);
    realtime      accepted;
    realtime      loaded;
    realtime      fall;
    logic [133:0] seen;

    apply_modulus();
    command(OP_ACC, OLD_TILE, '0, OLD_LANES, accepted);
    command(OP_ACC, NEW_TILE, '0, NEW_LANES, accepted);
    command(OP_READ, OLD_TILE, OLD_TAG, '0, accepted);
    wait_result(OLD_TAG, seen, loaded);
    if (stepped && seen !== old_result) cannot_run($sformatf("old result %h, before %h", seen, old_result));
    old_result = seen;
    core_edges(4);

    command(OP_READ, NEW_TILE, NEW_TAG, '0, accepted);
    if (!stepped) begin
      wait_result(NEW_TAG, new_result, loaded);
      load_edges = $rtoi((loaded - accepted) * 1000.0 / CLK_PERIOD_PS + 0.5);
      return;
    end

    // The fall is placed against the port edge that loads R4
    load_time = accepted + load_edges * CLK_PERIOD_PS * 1ps;
    fall      = load_time + offset_ps * 1ps;
    if (offset_ps <= -CLK_PERIOD_PS || offset_ps >= CLK_PERIOD_PS)
      cannot_run("offset a period or more from the edge");
    #(fall - $realtime);
    rst_n = 1'b0;
  endtask

  task automatic core_case();
    string        outcome;
    bit           whole;
    string        valid_seen = "";
    logic [133:0] seen;

    bring_up();
    results_pair(1'b0);
    $display("RESET-EDGE reference: old %h, new %h (tag and data), %0d of 134 bits apart, R4 loaded %0d edges after the READ",
             old_result, new_result, $countones(old_result ^ new_result), load_edges);

    core_reset();
    results_pair(1'b1);
    do @(posedge clk); while ($realtime < load_time + CLK_PERIOD_PS * 0.5ps);
    valid_seen = $sformatf("%b", res_valid);
    repeat (2) begin
      @(posedge clk);
      valid_seen = {valid_seen, " ", $sformatf("%b", res_valid)};
    end
    core_edges(RESET_CYCLES);
    #(CORE_DRIVE_PS * 1ps);
    rst_n = 1'b1;
    core_edges(8);

    seen    = {res_tag, res_data};
    outcome = compare(134, seen, old_result, new_result, "old", "new", whole);
    $display("RESET-EDGE %s: %s; res_valid %s in the three cycles from the loading edge", point, outcome, valid_seen);
    $display("RESET-EDGE %s %s", whole ? "PASS" : "FAIL", point);
  endtask

  // ==========================================================================
  // Register-port reset across the edges that write Q
  // ==========================================================================

  task automatic reg_case();
    realtime     first_edge;
    realtime     fall;
    logic [31:0] read_back;
    string       outcome;
    bit          whole;

    bring_up();
    register_write(ADDR_Q, FIRST_Q);
    register_access(1'b0, ADDR_Q, '0, read_back);
    if (read_back !== FIRST_Q) cannot_run($sformatf("Q read %h after a write of %h", read_back, FIRST_Q));

    // The write is held over both edges that can perform it: the one that
    // answers and the one that sees the acknowledge
    if (offset_ps <= -REG_DRIVE_PS || offset_ps >= REG_PERIOD_PS - REG_DRIVE_PS)
      cannot_run("offset outside the cycle of the edge");
    reg_drive();
    first_edge = $realtime + (REG_PERIOD_PS - REG_DRIVE_PS) * 1ps;
    fall       = first_edge + ((write_edge - 1) * REG_PERIOD_PS + offset_ps) * 1ps;
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDR_Q;
    reg_wdata = SECOND_Q;
    fork
      begin
        #(fall - $realtime);
        reg_rst_n = 1'b0;
      end
      begin
        repeat (2) @(posedge reg_clk);
        #(REG_DRIVE_PS * 1ps);
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
      end
    join

    repeat (4) @(posedge reg_clk);
    #(REG_DRIVE_PS * 1ps);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    register_access(1'b0, ADDR_Q, '0, read_back);

    outcome = compare(32, 134'(read_back), 134'(FIRST_Q), 134'(SECOND_Q), "first", "second", whole);
    $display("RESET-EDGE %s: %s, Q read %h", point, outcome, read_back);
    $display("RESET-EDGE %s %s", whole ? "PASS" : "FAIL", point);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-12, 0, " ps", 0);
    #0;
    if (test_case == "core") core_case();
    else if (test_case == "reg") reg_case();
    else cannot_run($sformatf("no case %s", test_case));
    $finish;
  end

endmodule
