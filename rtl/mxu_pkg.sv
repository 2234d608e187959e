// ============================================================================
// mxu_pkg.sv : Sabal-MXU sizes and command codes
// ============================================================================

package mxu_pkg;

  // Sizes
  localparam int ENTRIES          = 16;
  localparam int ENTRY_BITS       = $clog2(ENTRIES);
  localparam int ENTRY_WIDTH      = 44;
  localparam int RESIDUE_WIDTH    = 32;
  localparam int SUM_WIDTH        = 33;
  localparam int SCAN_CHAINS      = 8;
  localparam int TILE_SCAN_CHAINS = 2;

  // Command codes
  localparam logic [1:0] OP_ACC  = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_ZERO = 2'b10;

  // Depth guard
  localparam int DEPTH_LIMIT = 4096;

  // Revision: release 2.2, first metal-only change
  localparam logic [7:0] REVISION_RELEASE = 8'h22;
  localparam logic [3:0] REVISION_METAL   = 4'h1;

endpackage
