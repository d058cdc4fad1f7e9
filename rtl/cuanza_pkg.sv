// Sizes and constants of the top

package cuanza_pkg;

  // Tiles and elements
  localparam int TILES = 8;
  localparam int COLUMNS = TILES / 2;
  localparam int TILE_ELEMENTS = 4;
  localparam int ELEMENTS = TILES * TILE_ELEMENTS;

  // Samples and beam-sum words
  localparam int SAMPLE_WIDTH = 16;
  localparam int FEED_WIDTH = TILE_ELEMENTS * SAMPLE_WIDTH;
  localparam int ELEM_WIDTH = ELEMENTS * SAMPLE_WIDTH;
  localparam int SLOTS = 8;
  localparam int SLOT_WIDTH = 40;
  localparam int BSUM_WIDTH = SLOTS * SLOT_WIDTH;
  localparam int SCAN_CHAINS = 5;

  // Coarse delay in samples
  localparam int DELAY_WIDTH = 9;
  localparam logic [DELAY_WIDTH-1:0] D_MIN = 9'd4;
  localparam logic [DELAY_WIDTH-1:0] D_MAX = 9'd259;

  // Configuration ring
  localparam int WINDOW_DEPTH = 6;
  localparam int TAP_INDEX_WIDTH = $clog2(4 * WINDOW_DEPTH);
  localparam int BEAMS = 16;
  localparam int STATUS_BITS = 4;
  localparam int SHADOW_BITS = ELEMENTS * DELAY_WIDTH;
  localparam int TOP_SEGMENT_LENGTH = STATUS_BITS + SHADOW_BITS;
  localparam int TILE_SEGMENT_LENGTH = 2 + TILE_ELEMENTS * BEAMS * TAP_INDEX_WIDTH;
  localparam int RING_LENGTH = TOP_SEGMENT_LENGTH + TILES * TILE_SEGMENT_LENGTH;
  localparam int RING_COUNT_WIDTH = $clog2(RING_LENGTH);

  // Ring edges from a ring_en sample to its shift
  localparam int SHIFT_DELAY = 4;

  // Beam switch: first even cycle at or after the request plus SWITCH_LATENCY,
  // and the cycles after an accepted request in which others are refused
  localparam int SWITCH_LATENCY = 12;
  localparam int SWITCH_HOLDOFF = 31;

  // Column of tile k: lower row k, upper row 7 - k
  function automatic int tile_column(int k);
    return k < COLUMNS ? k : TILES - 1 - k;
  endfunction

  // Group of four elements that tile k serves, elements 4g to 4g + 3
  function automatic int element_group(int k);
    return k < COLUMNS ? 2 * k : 2 * (TILES - 1 - k) + 1;
  endfunction

endpackage
