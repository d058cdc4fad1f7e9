// Constants and arithmetic shared by the chip and tile reference models
package reference_pkg;

  // Sizes
  localparam int WINDOW_DEPTH = 6;
  localparam int TAPS = 4 * WINDOW_DEPTH;
  localparam int TAP_BITS = $clog2(TAPS);
  localparam int ELEMENTS = 32;
  localparam int TILES = 8;
  localparam int TILE_ELEMENTS = 4;
  localparam int BEAMS = 16;
  localparam int SLOTS = 8;
  localparam int DELAY_BITS = 9;
  localparam int D_MIN = 4;
  localparam int D_MAX = 259;
  localparam int READY_SAMPLE = WINDOW_DEPTH + 2;
  localparam int TOP_BITS = 4 + DELAY_BITS * ELEMENTS;
  localparam int SEGMENT_BITS = 2 + TILE_ELEMENTS * BEAMS * TAP_BITS;
  localparam int RING_BITS = TOP_BITS + TILES * SEGMENT_BITS;
  localparam int MATRIX_BITS = TILE_ELEMENTS * BEAMS * TAP_BITS;

  // Pin timing
  localparam int BSUM_LATENCY = 20;
  localparam int TILE_LATENCY = 2;
  localparam int RESET_DELAY = 6;
  localparam int RING_DELAY = 4;
  localparam int SWITCH_LEAD = 12;
  localparam int SWITCH_SPACING = 32;
  localparam int SWITCH_DONE = 28;

  // Top status positions
  localparam int POS_LOADED = 0;
  localparam int POS_ACCEPTED = 1;
  localparam int POS_REFUSED = 2;
  localparam int POS_PHASE_ERROR = 3;

  typedef bit [RING_BITS-1:0] ring_vector_t;
  typedef bit [MATRIX_BITS-1:0] matrix_t;

  // Interpolator weights by phase, for y[n], y[n-1], y[n-2], y[n-3]
  localparam int COEFFICIENTS [4][4] = '{'{0, 256, 0, 0},
                                         '{-14, 210, 70, -10},
                                         '{-16, 144, 144, -16},
                                         '{-10, 70, 210, -14}};

  function automatic int saturate10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int tap_value(int y0, int y1, int y2, int y3, int phase);
    int sum;
    sum = COEFFICIENTS[phase][0] * y0 + COEFFICIENTS[phase][1] * y1 + COEFFICIENTS[phase][2] * y2 + COEFFICIENTS[phase][3] * y3;
    return saturate10((sum + 32) >>> 6);
  endfunction

  function automatic int clamp_delay(int value);
    if (value < D_MIN)
      return D_MIN;
    if (value > D_MAX)
      return D_MAX;
    return value;
  endfunction

  // Element map
  function automatic int element_of(int tile, int local_index);
    if (tile < 4)
      return 8 * tile + local_index;
    return 8 * (7 - tile) + 4 + local_index;
  endfunction

  function automatic int tile_of_element(int element);
    int column = element / 8;
    if (element % 8 < 4)
      return column;
    return 7 - column;
  endfunction

  function automatic int local_of_element(int element);
    return element % 4;
  endfunction

  // Ring map
  function automatic int tile_of_ring_order(int order);
    return (order % 2 == 0) ? order / 2 : 7 - order / 2;
  endfunction

  function automatic int ring_order_of_tile(int tile);
    return (tile < 4) ? 2 * tile : 2 * (7 - tile) + 1;
  endfunction

  function automatic int delay_position(int element, int bit_index);
    return 4 + DELAY_BITS * element + bit_index;
  endfunction

  function automatic int segment_base(int tile);
    return TOP_BITS + SEGMENT_BITS * ring_order_of_tile(tile);
  endfunction

  function automatic int matrix_offset(int local_index, int beam, int bit_index);
    return TAP_BITS * (BEAMS * local_index + beam) + bit_index;
  endfunction

  function automatic int tap_position(int tile, int local_index, int beam, int bit_index);
    return segment_base(tile) + 2 + matrix_offset(local_index, beam, bit_index);
  endfunction

  function automatic bit is_status_position(int position);
    if (position < 4)
      return 1;
    if (position < TOP_BITS)
      return 0;
    return ((position - TOP_BITS) % SEGMENT_BITS) < 2;
  endfunction

  // Field access on ring and matrix vectors
  function automatic int shadow_delay(ring_vector_t ring, int element);
    int value = 0;
    for (int t = 0; t < DELAY_BITS; t++)
      value |= int'(ring[delay_position(element, t)]) << t;
    return value;
  endfunction

  // The base goes into a variable first. With line coverage on, Verilator 5.046
  // gets a part-select wrong whose base calls a function with a branch, and
  // every tile then read the same matrix.
  function automatic matrix_t shadow_matrix(ring_vector_t ring, int tile);
    int first = segment_base(tile) + 2;
    return ring[first +: MATRIX_BITS];
  endfunction

  function automatic int matrix_tap(matrix_t matrix, int local_index, int beam);
    return int'(matrix[matrix_offset(local_index, beam, 0) +: TAP_BITS]);
  endfunction

  // Sample and beam-sum lanes
  function automatic int lane_i(bit [511:0] data, int element);
    return int'($signed(data[16 * element + 8 +: 8]));
  endfunction

  function automatic int lane_q(bit [511:0] data, int element);
    return int'($signed(data[16 * element +: 8]));
  endfunction

  function automatic bit [319:0] add_slots(bit [319:0] word, int sum_i[SLOTS], int sum_q[SLOTS]);
    bit [319:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[40 * s + 20 +: 20] = word[40 * s + 20 +: 20] + 20'(sum_i[s]);
      result[40 * s +: 20] = word[40 * s +: 20] + 20'(sum_q[s]);
    end
    return result;
  endfunction

endpackage
