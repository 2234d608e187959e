// ============================================================================
// asap7_cells.sv : behavioural models of ASAP7 cells in the RTL
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous reset and set
// ----------------------------------------------------------------------------

// SETN wins when both asynchronous inputs are low, as in the cell's Liberty
// description (QN low).
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)        QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else              QN <= ~D;

endmodule

// ----------------------------------------------------------------------------
// Tie cells
// ----------------------------------------------------------------------------

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
