// ----------------------------------------------------------------------------
// sce_pkg.sv  Field constants, widths and codes
// ----------------------------------------------------------------------------

package sce_pkg;

  // field
  localparam logic [30:0] FIELD_P       = 31'h7F00_0001;
  localparam int          LANE_BITS     = 32;
  localparam int          EXT_BITS      = 128;

  // sizing
  localparam int          MULTIPLIERS   = 4;
  localparam int          MUL_LATENCY   = 6;
  localparam int          ARRAY_LATENCY = MUL_LATENCY + ((MULTIPLIERS == 3) ? 2 : 1);

  // slice geometry
  localparam int          ENTRIES       = 4096;
  localparam int          STORE_WORDS   = 1024;
  localparam int          COLEQ_WORDS   = 256;
  localparam int          ROWEQ_BEATS   = 128;
  localparam int          PREFIX_BEATS  = 64;
  localparam int          MAX_COLUMNS   = 256;

  // load targets
  localparam logic [1:0]  TARGET_STORE  = 2'd0;
  localparam logic [1:0]  TARGET_COLEQ  = 2'd1;
  localparam logic [1:0]  TARGET_ROWEQ  = 2'd2;
  localparam logic [1:0]  TARGET_PREFIX = 2'd3;

  // command opcodes
  localparam logic [1:0]  OP_SNAPSHOT   = 2'd0;
  localparam logic [1:0]  OP_LOAD       = 2'd1;
  localparam logic [1:0]  OP_START      = 2'd2;

  // verdict codes
  localparam logic [2:0]  VERDICT_ACCEPTED     = 3'd0;
  localparam logic [2:0]  VERDICT_BUSY         = 3'd1;
  localparam logic [2:0]  VERDICT_LOAD_ACTIVE  = 3'd2;
  localparam logic [2:0]  VERDICT_NOT_VALID    = 3'd3;
  localparam logic [2:0]  VERDICT_BAD_COLUMNS  = 3'd4;
  localparam logic [2:0]  VERDICT_OFFSET_ERROR = 3'd5;
  localparam logic [2:0]  VERDICT_BAD_LOAD     = 3'd6;
  localparam logic [2:0]  VERDICT_CORE_RESET   = 3'd7;

  // transcript beat kinds
  localparam logic [1:0]  BEAT_G0       = 2'd0;
  localparam logic [1:0]  BEAT_G2       = 2'd1;
  localparam logic [1:0]  BEAT_VALUE    = 2'd2;
  localparam logic [1:0]  BEAT_WEIGHT   = 2'd3;

  // engine result tags: kind in [7:5], index in [4:2], coefficient in [1:0]
  localparam logic [2:0]  TAG_PRODUCT      = 3'd1;
  localparam logic [2:0]  TAG_WEIGHT_LOW   = 3'd2;
  localparam logic [2:0]  TAG_WEIGHT_HIGH  = 3'd3;
  localparam logic [2:0]  TAG_G0           = 3'd4;
  localparam logic [2:0]  TAG_G2           = 3'd5;
  localparam logic [2:0]  TAG_FOLD_VALUE   = 3'd6;
  localparam logic [2:0]  TAG_FOLD_WEIGHT  = 3'd7;

  // engine passes
  localparam logic [1:0]  PASS_FIRST_EVALUATE = 2'd0;
  localparam logic [1:0]  PASS_FIRST_FOLD     = 2'd1;
  localparam logic [1:0]  PASS_EVALUATE       = 2'd2;
  localparam logic [1:0]  PASS_FOLD           = 2'd3;

endpackage
