// ----------------------------------------------------------------------------
// nbms_pkg.sv
// Sizes and constants shared by every level
// ----------------------------------------------------------------------------

package nbms_pkg;

  // Structure
  localparam int LANES      = 2;
  localparam int SLICES     = 4;
  localparam int XBAR_LANES = SLICES * LANES;
  localparam int PORTS      = 8;
  localparam int CHAINS     = 4;

  // Field widths
  localparam int VEC_W   = 32;
  localparam int ADDR_W  = 13;
  localparam int LADDR_W = 11;
  localparam int COEF_W  = 5;
  localparam int IDX_W   = 5;
  localparam int MAG_W   = 4;
  localparam int LLR_W   = 6;
  localparam int LLRS    = 10;
  localparam int LEN_W   = 14;

  // Codeword and vectors
  localparam int          MAX_LEN    = 8192;
  localparam int          ABSENT_MAG = 15;
  localparam logic [31:0] EMPTY_VEC  = 32'h0000_0000;

  // GF(32), x^5 + x^2 + 1
  localparam logic [5:0] GF_POLY = 6'b100101;

endpackage
