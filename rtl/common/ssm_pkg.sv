// Selective-scan engine parameters

package ssm_pkg;

  // Sizing parameter: tokens in one chunk
  localparam int CHUNK_LEN = 4;

  // Token fields
  localparam int DECAY_W = 10;
  localparam int INPUT_W = 12;
  localparam int COEF_W = 8;
  localparam int TOKEN_W = DECAY_W + INPUT_W + COEF_W;

  // Arithmetic widths
  localparam int STATE_W = 24;
  localparam int STATE_FRAC = 4;
  localparam int PROD_W = 32;
  localparam int LANE_SUM_W = 35;
  localparam int RESULT_W = 36;
  localparam int BF16_W = 16;

  // Engine shape
  localparam int LANES = 8;
  localparam int CHUNK_W = CHUNK_LEN * TOKEN_W;
  localparam int TOK_W = LANES * CHUNK_W;
  localparam int PROD_BUS_W = CHUNK_LEN * PROD_W;
  localparam int RES_W = CHUNK_LEN * BF16_W;
  localparam int CHANNELS = 128;
  localparam int CHANNEL_W = 7;
  localparam int MAX_CHUNKS = 256 / CHUNK_LEN;
  localparam int CHUNK_ADDR_W = 6;
  localparam int MIN_CHUNKS = 8;

  // Tile boundary latencies, in cycles from chunk_valid to the output
  localparam int TILE_LATENCY = 10;
  localparam int CARRY_LATENCY = 6;

  // Result FIFO, one entry for each cycle of the credit loop: 23 cycles from
  // a read issue to the FIFO output, then the pop and the credit return
  localparam int FIFO_DEPTH = TILE_LATENCY + 16;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = 32;
  localparam int SCAN_CFG_CHAIN = 16;

  // Register map
  localparam int REG_ADDR_W = 4;
  localparam int REG_DATA_W = 16;
  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_BLOCK_LEN = 4'd1;
  localparam logic [3:0] ADDR_CHAN_BASE = 4'd2;
  localparam logic [3:0] ADDR_CHAN_COUNT = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;
  localparam logic [3:0] ADDR_BLOCKS = 4'd5;

endpackage
