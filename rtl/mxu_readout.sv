// ============================================================================
// mxu_readout.sv : row select, Barrett lanes and result register
// ============================================================================

module mxu_readout
  import mxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // READ from P1
  input  logic                         read_valid,
  input  logic [1:0]                   read_row,
  input  logic [5:0]                   read_tag,

  // Modulus, taken at LOAD
  input  logic                         load,
  input  logic [31:0]                  load_q,
  input  logic [15:0]                  load_mu,

  // Tile out_data by [row][column]
  input  logic [3:0][3:0][ENTRY_WIDTH-1:0] tile_data,

  // Result port
  output logic                         res_valid,
  output logic [127:0]                 res_data,
  output logic [5:0]                   res_tag
);

  // P1 to S11 of the tile
  localparam int TILE_STAGES = 12;

  // R0 to R3
  localparam int LANE_STAGES = 4;

  logic [TILE_STAGES-1:0]           valid_line;
  logic [1:0]                       row_line [TILE_STAGES-1];
  logic [5:0]                       tag_line [LANE_STAGES+TILE_STAGES];
  logic [LANE_STAGES-1:0]           lane_valid;

  logic [3:0][31:0]                 q_held;
  logic [3:0][32:0]                 q_negated;
  logic [3:0][32:0]                 q_negated_triple;
  logic [3:0][15:0]                 mu_held;
  logic [3:0][17:0]                 mu_held_triple;
  logic [3:0][3:0]                  row_select;
  logic [3:0][ENTRY_WIDTH-1:0]      row_choice;
  logic [3:0][ENTRY_WIDTH-1:0]      selected;
  logic [3:0][31:0]                 lane_result;

  // ==========================================================================
  // Modulus copy
  // ==========================================================================

  // One copy per lane, each driving its own lane only. The copies stay on
  // load enables: behind a gate of their own, a lane's 132 registers stood
  // far behind its Barrett stages' gated registers, and their inputs only
  // move at a LOAD.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 4; j++) begin
        q_held[j]           <= load_q;
        q_negated[j]        <= 33'd0 - 33'(load_q);
        q_negated_triple[j] <= 33'd0 - 33'(load_q) * 33'd3;
        mu_held[j]          <= load_mu;
        mu_held_triple[j]   <= 18'(load_mu) * 18'd3;
      end
    end
  end

  // ==========================================================================
  // READ delay through the tile
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      lane_valid <= '0;
    end else begin
      valid_line <= {valid_line[TILE_STAGES-2:0], read_valid};
      lane_valid <= {lane_valid[LANE_STAGES-2:0], valid_line[TILE_STAGES-1]};
    end
  end

  always_ff @(posedge clk) begin
    row_line[0] <= read_row;
    tag_line[0] <= read_tag;
    for (int s = 1; s < TILE_STAGES - 1; s++) begin
      row_line[s] <= row_line[s-1];
    end
    for (int s = 1; s < LANE_STAGES + TILE_STAGES; s++) begin
      tag_line[s] <= tag_line[s-1];
    end
  end

  // ==========================================================================
  // R0 row select
  // ==========================================================================

  // The row is decoded a stage early into one select per row and lane, so
  // that each select flop drives the 44 bits of one lane's mux
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      row_select[j] <= 4'b0001 << row_line[TILE_STAGES-2];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_choice[j] = '0;
      for (int i = 0; i < 4; i++) begin
        row_choice[j] = row_choice[j] | (tile_data[i][j] & {ENTRY_WIDTH{row_select[j][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    selected <= row_choice;
  end

  // ==========================================================================
  // R1 to R3 Barrett lanes
  // ==========================================================================

  // lane_valid[k] marks a result in Rk, so it opens the gate of the stage
  // after
  mxu_barrett u_barrett_0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage_enable     (lane_valid[2:0]),
    .x                (selected[0]),
    .q                (q_held[0]),
    .q_negated        (q_negated[0]),
    .q_negated_triple (q_negated_triple[0]),
    .mu               (mu_held[0]),
    .mu_triple        (mu_held_triple[0]),
    .result           (lane_result[0])
  );

  mxu_barrett u_barrett_1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage_enable     (lane_valid[2:0]),
    .x                (selected[1]),
    .q                (q_held[1]),
    .q_negated        (q_negated[1]),
    .q_negated_triple (q_negated_triple[1]),
    .mu               (mu_held[1]),
    .mu_triple        (mu_held_triple[1]),
    .result           (lane_result[1])
  );

  mxu_barrett u_barrett_2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage_enable     (lane_valid[2:0]),
    .x                (selected[2]),
    .q                (q_held[2]),
    .q_negated        (q_negated[2]),
    .q_negated_triple (q_negated_triple[2]),
    .mu               (mu_held[2]),
    .mu_triple        (mu_held_triple[2]),
    .result           (lane_result[2])
  );

  mxu_barrett u_barrett_3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage_enable     (lane_valid[2:0]),
    .x                (selected[3]),
    .q                (q_held[3]),
    .q_negated        (q_negated[3]),
    .q_negated_triple (q_negated_triple[3]),
    .mu               (mu_held[3]),
    .mu_triple        (mu_held_triple[3]),
    .result           (lane_result[3])
  );

  // ==========================================================================
  // R4 result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lane_valid[LANE_STAGES-1];
    end
  end

  // Data and tag hold the last result between results. Their enable is a
  // register alone, because the core reset asserts between clk edges and,
  // in the enable of these 134 registers without reset, could load part of
  // a result. They are port registers, so they stay on an enable rather
  // than a gate's lead behind the others.
  always_ff @(posedge clk) begin
    if (lane_valid[LANE_STAGES-1]) begin
      res_data <= lane_result;
      res_tag  <= tag_line[LANE_STAGES+TILE_STAGES-1];
    end
  end

endmodule
