// Shared constants of the array: beat kinds and the tile's timing contract.
package attn_pkg;

  // OPERAND BEAT KINDS
  localparam logic [1:0] KIND_PREDICT = 2'd0;
  localparam logic [1:0] KIND_CONFIG  = 2'd1;
  localparam logic [1:0] KIND_EXACT   = 2'd2;
  localparam logic [1:0] KIND_VALUE   = 2'd3;

  // SIZES
  localparam int QUERIES   = 32;
  localparam int KEYS      = 64;
  localparam int DIMS      = 64;
  localparam int PE_COLS   = 16;
  localparam int TILE_LANE = 48;

  // TILE TIMING CONTRACT (cycles without stall, tile time)
  localparam int TILE_MASK_LATENCY       = 12;
  localparam int TILE_SUM_LATENCY        = 6;
  localparam int TILE_EXACT_AFTER_CONFIG = 1;
  localparam int TILE_VALUE_AFTER_EXACT  = 8;

endpackage
