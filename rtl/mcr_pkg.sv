// ============================================================================
// mcr_pkg.sv : shared parameters of Biscuit-MCR
// ============================================================================

`ifndef MCR_LANES
`define MCR_LANES 3
`endif

package mcr_pkg;

  // Lane count
  parameter int LANES = `MCR_LANES;

  // Groups of a unit row, the last one partial where LANES does not divide the row
  parameter int GROUPS_LUMA   = (16 + LANES - 1) / LANES;
  parameter int GROUPS_CHROMA = (8 + LANES - 1) / LANES;
  parameter int COUNT_LUMA    = 16 - LANES * (GROUPS_LUMA - 1);
  parameter int COUNT_CHROMA  = 8 - LANES * (GROUPS_CHROMA - 1);

  // Picture limits
  parameter int MAX_WIDTH_MB  = 32;
  parameter int MAX_HEIGHT_MB = 32;

  // Reference cache
  parameter int SLOTS        = 32;
  parameter int WINDOW_TILES = 12;

  // Command opcodes
  parameter logic [3:0] OP_PICTURE = 4'h1;
  parameter logic [3:0] OP_BASE    = 4'h2;
  parameter logic [3:0] OP_WARP0   = 4'h3;
  parameter logic [3:0] OP_WARP1   = 4'h4;
  parameter logic [3:0] OP_WARP2   = 4'h5;
  parameter logic [3:0] OP_MB      = 4'h8;

  // Macroblock types
  parameter logic [1:0] MB_INTRA     = 2'd0;
  parameter logic [1:0] MB_PREDICTED = 2'd1;
  parameter logic [1:0] MB_BIDIR     = 2'd2;

  // Error codes on sts_err_code
  parameter logic [3:0] ERR_OPCODE    = 4'd1;
  parameter logic [3:0] ERR_SIZE      = 4'd2;
  parameter logic [3:0] ERR_STRIDE    = 4'd3;
  parameter logic [3:0] ERR_ALIGN     = 4'd4;
  parameter logic [3:0] ERR_WARP      = 4'd5;
  parameter logic [3:0] ERR_READ_RESP = 4'd6;
  parameter logic [3:0] ERR_WRITE_RESP= 4'd7;
  parameter logic [3:0] ERR_MEM_RESET = 4'd8;
  parameter logic [3:0] ERR_QUANT     = 4'd9;

endpackage
