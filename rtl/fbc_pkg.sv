package fbc_pkg;

  // Samples each mode codes per cycle. Trial synthesis gave 58,900 cells at
  // 16 lanes and 45,700 at 8, so 8 lanes come nearest to the planned size.
  localparam int LANES = 8;

  localparam int SAMPLE_BITS = 16;
  localparam int BLOCK_SAMPLES = 64;
  localparam int BLOCK_BITS = SAMPLE_BITS * BLOCK_SAMPLES;
  localparam int WORD_BITS = 512;
  localparam int BEAT_BITS = 128;
  localparam int PIXEL_BEAT_BITS = 256;
  localparam int MODES = 4;
  localparam int ERROR_BITS = 22;
  localparam int COUNT_BITS = 32;
  localparam int CYCLES_PER_BLOCK = BLOCK_SAMPLES / LANES;

  // Cycles from a block in the block register to its chosen word.
  localparam int BLOCK_PATH_LATENCY = 9 + CYCLES_PER_BLOCK;

endpackage
