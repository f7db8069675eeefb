// Sizes and record fields of the view generator
package bvg_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int SUBSCRIBERS = 2048;
  localparam int STEPS = SUBSCRIBERS / LANES;
  localparam int STEP_BITS = 8;
  localparam int PAIRS = 32;
  localparam int PAIR_BITS = 5;
  localparam int BOOKS = 2 * PAIRS;
  localparam int BOOK_BITS = 6;
  localparam int LEVELS = 64;
  localparam int MAKERS = 64;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = LEVELS / GROUPS;
  localparam int STORE_MACROS = 16;
  localparam int MATRIX_BITS = LEVELS * MAKERS;
  localparam int SCAN_CHAINS = 17;

  // Book change record
  localparam int BK_WIDTH = 64;
  localparam int BK_OP_HI = 63;
  localparam int BK_OP_LO = 62;
  localparam int BK_PAIR_HI = 61;
  localparam int BK_PAIR_LO = 57;
  localparam int BK_SIDE = 56;
  localparam int BK_LEVEL_HI = 55;
  localparam int BK_LEVEL_LO = 50;
  localparam int BK_MAKER_HI = 49;
  localparam int BK_MAKER_LO = 44;
  localparam int BK_SEQ_HI = 43;
  localparam int BK_SEQ_LO = 32;
  localparam int BK_PRICE_HI = 31;
  localparam int BK_PRICE_LO = 0;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_REMOVE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_ANCHOR = 2'd3;

  // Credit update record
  localparam int CU_WIDTH = 128;
  localparam int CU_WRITE_MASK = 127;
  localparam int CU_WRITE_ELIG = 126;
  localparam int CU_SUB_HI = 125;
  localparam int CU_SUB_LO = 115;
  localparam int CU_SEQ_HI = 114;
  localparam int CU_SEQ_LO = 96;
  localparam int CU_MASK_HI = 95;
  localparam int CU_MASK_LO = 64;
  localparam int CU_ELIG_HI = 63;
  localparam int CU_ELIG_LO = 0;

  // View bundle
  localparam int VIEW_BITS = 48;
  localparam int VW_WIDTH = 424;
  localparam int VW_FIRST = 423;
  localparam int VW_LAST = 422;
  localparam int VW_PAIR_HI = 421;
  localparam int VW_PAIR_LO = 417;
  localparam int VW_SIDE = 416;
  localparam int VW_ANCHOR_HI = 415;
  localparam int VW_ANCHOR_LO = 384;

  // Lane result below the valid bit and subscriber number
  localparam int RESULT_BITS = 36;

  // APB register offsets (word addresses)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_SCAN_COUNT = 10'h005;
  localparam logic [9:0] REG_CHANGE_COUNT = 10'h006;
  localparam logic [9:0] REG_CREDIT_COUNT = 10'h007;
  localparam logic [9:0] REG_FEED_SEQ = 10'h008;
  localparam logic [9:0] REG_CREDIT_SEQ = 10'h009;
  localparam logic [31:0] ID_VALUE = 32'h4256_4701;

endpackage
