// Shared sizes, word layouts and register addresses of Volcano-PPU.
package ppu_pkg;

  // SIZING
  localparam int CHANNELS_PER_CYCLE = 4;              // 4 to 8
  localparam int CHANNELS = 32;
  localparam int PAINT_CYCLES = (CHANNELS + CHANNELS_PER_CYCLE - 1) / CHANNELS_PER_CYCLE;
  localparam int LANES = 8;

  // POINT AND CONFIGURATION WORDS
  localparam int INDEX_BITS = 20;
  localparam int COORD_BITS = 12;
  localparam int AZIMUTH_BITS = 8;

  localparam int CFG_TARGET_ALL = 8;
  localparam int CFG_TARGET_TOP = 15;

  // LANE REGISTERS
  localparam logic [7:0] REG_MATRIX = 8'h00;           // 0x00 to 0x0B, row * 4 + column
  localparam logic [7:0] REG_IMAGE_WIDTH = 8'h10;
  localparam logic [7:0] REG_IMAGE_HEIGHT = 8'h11;

  // TOP REGISTERS
  localparam logic [7:0] REG_SECTOR = 8'h00;           // 0x00 to 0x07, one per camera

  // TILES
  localparam int TILE_SIZE = 16;
  localparam int TILE_STRIDE = 15;
  localparam int TILE_X_BITS = 7;
  localparam int TILE_Y_BITS = 6;
  localparam int FILL_BEATS = 128;

  // BATCHES
  localparam int BATCH_POINTS = 128;
  localparam int BINS = 8;
  localparam int BATCH_AGE_LIMIT = 4096;
  localparam int IDLE_FLUSH_CYCLES = 64;

  // PIPELINE
  localparam int PROJECT_LATENCY = 9;               // lane_project, input to output register

  // CREDITS
  localparam int POINT_FIFO_DEPTH = 16;
  localparam int RESULT_CREDITS = 2;
  localparam int TILE_REQUESTS_OUTSTANDING = 4;

  // RESULT WORDS
  localparam int FEATURE_BITS = CHANNELS * 8;
  localparam int LANE_RESULT_BITS = FEATURE_BITS + INDEX_BITS + 1 + 8;
  localparam int RESULT_BITS = LANE_RESULT_BITS + 3;

  // PROJECTED POINT
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic outside;
    logic [7:0] depth;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [TILE_Y_BITS-1:0] tile_y;
    logic [3:0] local_x;
    logic [3:0] local_y;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
  } projected_t;

endpackage
