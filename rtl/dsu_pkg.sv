// =============================================================================
// dsu_pkg.sv  Operation codes and descriptor field positions
// =============================================================================

package dsu_pkg;

  // ---------------------------------------------------------------------------
  // Operation codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_CONFIG = 4'd0;
  localparam logic [3:0] OP_ADD    = 4'd1;
  localparam logic [3:0] OP_SUB    = 4'd2;
  localparam logic [3:0] OP_CMP    = 4'd3;
  localparam logic [3:0] OP_MUL    = 4'd4;
  localparam logic [3:0] OP_SRP    = 4'd5;
  localparam logic [3:0] OP_MOVE   = 4'd6;
  localparam logic [3:0] OP_EDIT   = 4'd7;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  localparam int DESC_OP      = 0;
  localparam int DESC_TAG     = 4;
  localparam int DESC_A_ZONED = 12;
  localparam int DESC_B_ZONED = 13;
  localparam int DESC_D_ZONED = 14;
  localparam int DESC_ROUND   = 15;
  localparam int DESC_A_LEN   = 16;
  localparam int DESC_A_OFF   = 25;
  localparam int DESC_B_LEN   = 29;
  localparam int DESC_B_OFF   = 38;
  localparam int DESC_D_LEN   = 42;
  localparam int DESC_D_OFF   = 51;
  localparam int DESC_SHIFT   = 55;

  // ---------------------------------------------------------------------------
  // Configuration packet fields and reset values
  // ---------------------------------------------------------------------------

  localparam int CFG_ZONE      = 16;
  localparam int CFG_PLUS      = 20;
  localparam int CFG_MINUS     = 24;
  localparam int CFG_MASK_OVF  = 28;
  localparam int CFG_MASK_ZONE = 29;

  localparam logic [3:0] ZONE_RESET  = 4'hF;
  localparam logic [3:0] PLUS_RESET  = 4'hC;
  localparam logic [3:0] MINUS_RESET = 4'hD;

  // ---------------------------------------------------------------------------
  // Completion word
  // ---------------------------------------------------------------------------

  localparam int CPL_TAG      = 0;
  localparam int CPL_CC       = 8;
  localparam int CPL_DATA_EXC = 10;
  localparam int CPL_OVF_EXC  = 11;
  localparam int CPL_DESC_ERR = 12;

  // ---------------------------------------------------------------------------
  // Buffer sizes
  // ---------------------------------------------------------------------------

  localparam int LINES       = 128;
  localparam int LINE_BITS   = 7;
  localparam int COUNT_BITS  = 10;
  localparam int OPS         = 16;
  localparam int OP_BITS     = 4;

  // ---------------------------------------------------------------------------
  // Register file write data
  // ---------------------------------------------------------------------------

  localparam logic [2:0] WRITE_ZERO         = 3'd0;
  localparam logic [2:0] WRITE_ADDER        = 3'd1;
  localparam logic [2:0] WRITE_BUILD        = 3'd2;
  localparam logic [2:0] WRITE_MULTIPLICAND = 3'd3;
  localparam logic [2:0] WRITE_MULTIPLIER   = 3'd4;
  localparam logic [2:0] WRITE_SOURCE       = 3'd5;
  localparam logic [2:0] WRITE_PRODUCT      = 3'd6;

  // ---------------------------------------------------------------------------
  // Tags carried through the alignment pipes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ROUTE_ADD  = 2'd0;
  localparam logic [1:0] ROUTE_MUL  = 2'd1;
  localparam logic [1:0] ROUTE_EDIT = 2'd2;
  localparam logic [1:0] ROUTE_NONE = 2'd3;

  typedef struct packed {
    logic               round;
    logic               two_operands;
    logic               subtract;
    logic [1:0]         route;
    logic               last;
    logic               first;
    logic [3:0]         word;
    logic [OP_BITS-1:0] op;
  } word_tag_t;

  typedef struct packed {
    logic [2:0] count;
    logic       first;
    logic       pattern;
  } group_tag_t;

endpackage
