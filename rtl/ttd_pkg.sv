// Sizes and constants of the tile

package ttd_pkg;

  // Window depth in samples, legal 3 to 6
  localparam int WINDOW_DEPTH = 6;

  localparam int TAP_COUNT = 4 * WINDOW_DEPTH;
  localparam int SELECT_WIDTH = $clog2(TAP_COUNT);
  localparam int SLOT_WIDTH = $clog2(WINDOW_DEPTH);

  // Partial sums are zero until this sample number is the window's newest
  localparam int READY_SAMPLE = WINDOW_DEPTH + 2;

  localparam int ELEMENTS = 4;
  localparam int BEAMS = 16;
  localparam int SLOTS = 8;
  localparam int PHASES = 4;

  localparam int SAMPLE_WIDTH = 8;
  localparam int TAP_WIDTH = 10;
  localparam int PAIR_WIDTH = TAP_WIDTH + 1;
  localparam int FIELD_WIDTH = 20;
  localparam int WORD_WIDTH = 2 * FIELD_WIDTH * SLOTS;

  localparam int SEGMENT_LENGTH = 2 + ELEMENTS * BEAMS * SELECT_WIDTH;

  // Interpolator coefficients of phases 1/4, 1/2 and 3/4 for y[n] to y[n-3]
  localparam int COEFFICIENT [1:3][0:3] = '{
    '{-14, 210, 70, -10},
    '{-16, 144, 144, -16},
    '{-10, 70, 210, -14}
  };
  localparam int ROUNDING = 32;
  localparam int SCALE_SHIFT = 6;

  // Holds any product of a sample and a coefficient
  localparam int PRODUCT_WIDTH = 18;

  // Trailing zero bits common to a phase's coefficients, at most SCALE_SHIFT - 1
  function automatic int shared_zeros(int phase);
    int zeros;
    zeros = 0;
    for (int z = 1; z < SCALE_SHIFT; z++) begin
      if (COEFFICIENT[phase][0] % (1 << z) == 0
          && COEFFICIENT[phase][1] % (1 << z) == 0
          && COEFFICIENT[phase][2] % (1 << z) == 0
          && COEFFICIENT[phase][3] % (1 << z) == 0) begin
        zeros = z;
      end
    end
    return zeros;
  endfunction

  // Coefficient with the common zero bits removed
  function automatic int reduced_coefficient(int phase, logic [1:0] k);
    return COEFFICIENT[phase][k] / (1 << shared_zeros(phase));
  endfunction

  // Largest magnitude of a sum of reduced products over y[n-first] to y[n-last]
  function automatic int product_bound(int phase, int first, int last);
    int bound;
    int weight;
    bound = 0;
    for (int k = first; k <= last; k++) begin
      weight = reduced_coefficient(phase, 2'(k));
      bound = bound + (weight < 0 ? -weight : weight) * (1 << (SAMPLE_WIDTH - 1));
    end
    return bound;
  endfunction

  // Two's complement width that holds -bound to bound
  function automatic int signed_width(int bound);
    return $clog2(bound + 1) + 1;
  endfunction

  // Constant product as a sum of shifted samples
  function automatic logic signed [PRODUCT_WIDTH-1:0] weigh(logic signed [SAMPLE_WIDTH-1:0] sample, int weight);
    logic signed [PRODUCT_WIDTH-1:0] extended;
    logic signed [PRODUCT_WIDTH-1:0] total;
    int magnitude;
    extended = PRODUCT_WIDTH'(sample);
    magnitude = weight < 0 ? -weight : weight;
    total = '0;
    for (int k = 0; k < PRODUCT_WIDTH - SAMPLE_WIDTH; k++) begin
      if (magnitude[k]) begin
        total = total + (extended <<< k);
      end
    end
    return weight < 0 ? -total : total;
  endfunction

endpackage
