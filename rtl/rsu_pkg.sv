// Arbutus-RSU shared parameters

package rsu_pkg;

  // size parameter: FP32 multipliers per lane (2 to 4)
  localparam int MULS = 2;

  // organisation
  localparam int SLICES = 8;
  localparam int CONTEXTS = 4;
  localparam int LIST_DEPTH = 8;
  localparam int ROWS = 256;

  // credits across the partition boundary
  localparam int REC_CREDITS = 8;
  localparam int TOK_CREDITS = 4;

  // job word
  localparam int JOB_W = 256;
  localparam int RAY_W = 224;
  localparam int TAG_W = 14;
  localparam int JOB_TAG_LSB = 224;
  localparam int JOB_SWEPT = 238;
  localparam int JOB_LAST = 239;
  localparam int JOB_FIRST_LSB = 240;
  localparam int JOB_COUNT_LSB = 252;

  // result word
  localparam int RES_W = 64;
  localparam int RES_PRIM_LSB = 32;
  localparam int RES_TAG_LSB = 44;
  localparam int RES_ENTRY_LSB = 58;
  localparam int RES_OVERFLOW = 61;
  localparam int RES_HIT = 62;
  localparam int RES_LAST = 63;

  // records and fill
  localparam int REC_W = 128;
  localparam int FILL_W = 256;
  localparam int FILL_ADDR_W = 11;
  localparam int PRIM_W = 12;

  // record bus to a slice
  localparam int RECBUS_W = 12;
  localparam int RECBUS_BANK = 0;
  localparam int RECBUS_ROW_LSB = 1;
  localparam int RECBUS_CTX_LSB = 9;
  localparam int RECBUS_SWEPT = 11;

  // token bus from a slice
  localparam int TOK_W = 45;
  localparam int TOK_ROW_LSB = 32;
  localparam int TOK_BANK = 40;
  localparam int TOK_HIT = 41;
  localparam int TOK_PAIR = 42;
  localparam int TOK_CTX_LSB = 43;

  // scan chains at the top: 8 through the slices, 1 on clk_cfg
  localparam int SCAN_CHAINS = 9;

endpackage
