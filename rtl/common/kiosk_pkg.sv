package kiosk_pkg;

  // code geometry
  localparam int CIRCULANT = 16;
  localparam int ROW_BLOCKS = 4;
  localparam int GROUPS = 5;
  localparam int BLOCKS_PER_GROUP = 4;
  localparam int COLUMN_BLOCKS = GROUPS * BLOCKS_PER_GROUP;
  localparam int CODE_BITS = COLUMN_BLOCKS * CIRCULANT;
  localparam int CHECKS = ROW_BLOCKS * CIRCULANT;
  localparam int LANES = BLOCKS_PER_GROUP * CIRCULANT;
  localparam int LLR_BITS = 4;
  localparam int POSTERIOR_BITS = 5;
  localparam int BEAT_BITS = LANES * LLR_BITS;
  localparam int MAX_TILES = 16;

  // decoding limits
  localparam int MAX_BF_ITERATIONS = 8;
  localparam int MAX_MS_ITERATIONS = 4;
  localparam int MS_LAYER_CYCLES = 12;
  localparam int MS_WRITE_DELAY = 11;
  localparam int METRIC_BITS = 12;
  localparam int WEIGHT_BITS = 7;

  // scan chains
  localparam int TILE_CHAINS = 8;
  localparam int AXI_CHAINS = 2;

  // tile commands
  typedef enum logic [2:0] {
    CMD_NOP = 3'd0,
    CMD_LOAD = 3'd1,
    CMD_BF = 3'd2,
    CMD_MS = 3'd3,
    CMD_METRIC = 3'd4,
    CMD_READ = 3'd5
  } command_t;

endpackage
