// ============================================================================
// me_pkg.sv : Innsbruck-ME parameters and instruction encodings
// ============================================================================

package me_pkg;

  // Lane count and aligner width
  localparam int LANES       = 10;
  localparam int PIXELS      = LANES + 15;
  localparam int MAX_OFFSET  = 17 - LANES;

  // Custom-0 operations
  localparam logic [6:0] OPCODE_CUSTOM0 = 7'b0001011;
  localparam logic [2:0] FUNCT_SAD      = 3'd0;
  localparam logic [2:0] FUNCT_VLD      = 3'd1;
  localparam logic [2:0] FUNCT_VGET     = 3'd2;
  localparam logic [2:0] FUNCT_BEST     = 3'd3;
  localparam logic [2:0] FUNCT_OUT      = 3'd4;

  // Tracker
  localparam logic [15:0] COST_NONE = 16'hFFFF;

  // Core address map (byte addresses)
  localparam logic [31:0] DMEM_BASE = 32'h0000_0000;
  localparam logic [31:0] MMIO_BASE = 32'h0000_1000;

endpackage
