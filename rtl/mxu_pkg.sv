// ----------------------------------------------------------------------------
// mxu_pkg.sv  Shared encodings and instruction fields
// ----------------------------------------------------------------------------

`ifndef MXU_LANES
`define MXU_LANES 2
`endif

package mxu_pkg;

  // --------------------------------------------------------------------------
  // Size
  // --------------------------------------------------------------------------
  localparam int LANES = `MXU_LANES;

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP       = 4'h0;
  localparam logic [3:0] OP_LOAD      = 4'h1;
  localparam logic [3:0] OP_STORE     = 4'h2;
  localparam logic [3:0] OP_MATMUL    = 4'h3;
  localparam logic [3:0] OP_MATMAC    = 4'h4;
  localparam logic [3:0] OP_ADD       = 4'h5;
  localparam logic [3:0] OP_SUB       = 4'h6;
  localparam logic [3:0] OP_MUL       = 4'h7;
  localparam logic [3:0] OP_DIV       = 4'h8;
  localparam logic [3:0] OP_COPY      = 4'h9;
  localparam logic [3:0] OP_TRANSPOSE = 4'hA;
  localparam logic [3:0] OP_FILL      = 4'hB;
  localparam logic [3:0] OP_IDENTITY  = 4'hC;

  // --------------------------------------------------------------------------
  // Instruction fields, general layout
  // --------------------------------------------------------------------------
  localparam int F_OPCODE  = 60;   // [63:60]
  localparam int F_IRQ     = 59;
  localparam int F_WIDTH   = 52;   // [55:52] width in windows minus one
  localparam int F_HEIGHT  = 48;   // [51:48] height in windows minus one
  localparam int F_DEPTH   = 44;   // [47:44] product depth K minus one
  localparam int F_DST_X   = 40;   // [43:40]
  localparam int F_DST_Y   = 36;   // [39:36]
  localparam int F_SRCA_X  = 32;   // [35:32]
  localparam int F_SRCA_Y  = 28;   // [31:28]
  localparam int F_SRCB_X  = 24;   // [27:24]
  localparam int F_SRCB_Y  = 20;   // [23:20]
  localparam int F_VALUE   = 0;    // [31:0] fill value

  // --------------------------------------------------------------------------
  // Instruction fields, DMA layout
  // --------------------------------------------------------------------------
  localparam int F_DMA_COLUMN = 58;   // column-major DRAM when 1
  localparam int F_DMA_PITCH  = 48;   // [57:48] pitch in 16-byte units
  localparam int F_DMA_X      = 44;   // [47:44]
  localparam int F_DMA_Y      = 40;   // [43:40]
  localparam int F_DMA_WIDTH  = 36;   // [39:36] width in windows minus one
  localparam int F_DMA_HEIGHT = 32;   // [35:32] height in windows minus one
  localparam int F_DMA_ADDR   = 0;    // [31:0] DRAM byte address bits 35:4

  // --------------------------------------------------------------------------
  // Cache access orders
  // --------------------------------------------------------------------------
  localparam logic [1:0] ORDER_WINDOW     = 2'd0;
  localparam logic [1:0] ORDER_TRANSPOSED = 2'd1;
  localparam logic [1:0] ORDER_ROW        = 2'd2;
  localparam logic [1:0] ORDER_COLUMN     = 2'd3;

  // --------------------------------------------------------------------------
  // Completion status
  // --------------------------------------------------------------------------
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_ILLEGAL     = 2'd1;
  localparam logic [1:0] STATUS_LOAD_ERROR  = 2'd2;
  localparam logic [1:0] STATUS_STORE_ERROR = 2'd3;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  localparam int UNIT_LOAD    = 0;
  localparam int UNIT_STORE   = 1;
  localparam int UNIT_LANES   = 2;
  localparam int UNIT_DIVIDER = 3;
  localparam int UNIT_COPY    = 4;
  localparam int UNITS        = 5;

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------
  localparam logic [1:0] RING_READ       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ_DATA  = 2'd2;
  localparam logic [1:0] RING_WRITE_ACK  = 2'd3;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CAPABILITY  = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_IRQ_ACK     = 8'h03;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'h04;
  localparam logic [7:0] REG_SCRATCH     = 8'h05;

  localparam logic [31:0] ID_VALUE       = 32'h4D58_5531;

  // --------------------------------------------------------------------------
  // Numbers
  // --------------------------------------------------------------------------
  localparam logic [31:0] FP_ZERO        = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO    = 32'h8000_0000;
  localparam logic [31:0] FP_ONE         = 32'h3F80_0000;
  localparam logic [31:0] FP_NAN         = 32'h7FC0_0000;

endpackage
