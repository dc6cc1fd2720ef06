package rfc_pkg;

  // lookup macros, in TABLE_ADDR.MACRO order
  localparam int unsigned P0_TABLES = 6;
  localparam int unsigned P1_TABLES = 3;
  localparam int unsigned LOOKUP_MACROS = 11;
  localparam int unsigned MACRO_P0 = 0;
  localparam int unsigned MACRO_P1 = 6;
  localparam int unsigned MACRO_P2 = 9;
  localparam int unsigned MACRO_P3 = 10;
  localparam int unsigned MACRO_BITMAP_A = 11;
  localparam int unsigned MACRO_BITMAP_B = 12;

  // command opcodes
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // command outcomes
  localparam logic [1:0] OUTCOME_DONE = 2'd0;
  localparam logic [1:0] OUTCOME_OVERFLOW = 2'd1;
  localparam logic [1:0] OUTCOME_REJECTED = 2'd2;
  localparam logic [1:0] OUTCOME_ABORTED = 2'd3;

  // lookup latency from key capture to result pins
  localparam int unsigned LOOKUP_LATENCY = 6;

endpackage
