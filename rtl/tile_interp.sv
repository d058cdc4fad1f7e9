// Tap interpolators of the four elements
//
// Twelve filters, one per element and fractional phase, take the I bytes of
// the feed history in the first cycle after a feed and the Q bytes in the
// second. Their results land in the I tap registers one cycle later and in the
// Q tap registers another cycle later, where they wait for the window load.
// Phase 0 is 4 * y[n-1]; we keep y[n-1] itself, one register per stage.

module tile_interp
  import ttd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [ELEMENTS-1:0] filter_takes_i,
  input  logic result_is_i,
  input  logic result_is_q,
  input  logic [ELEMENTS-1:0][3:0][2*SAMPLE_WIDTH-1:0] history,
  output logic [ELEMENTS-1:0][2*SAMPLE_WIDTH-1:0] whole_taps,
  output logic [ELEMENTS-1:0][PHASES-1:1][2*TAP_WIDTH-1:0] fraction_taps
);

  logic tap_i_clk;
  logic tap_q_clk;

  clock_gate tap_i_gate (
    .clk         (clk),
    .enable      (result_is_i),
    .test_enable (scan_en),
    .gated_clk   (tap_i_clk)
  );

  clock_gate tap_q_gate (
    .clk         (clk),
    .enable      (result_is_q),
    .test_enable (scan_en),
    .gated_clk   (tap_q_clk)
  );

  for (genvar e = 0; e < ELEMENTS; e++) begin : element
    logic [3:0][SAMPLE_WIDTH-1:0] samples;
    logic [SAMPLE_WIDTH-1:0] whole;
    logic [PHASES-1:1][TAP_WIDTH-1:0] result;
    logic [SAMPLE_WIDTH-1:0] whole_i;
    logic [SAMPLE_WIDTH-1:0] whole_q;
    logic [PHASES-1:1][TAP_WIDTH-1:0] tap_i;
    logic [PHASES-1:1][TAP_WIDTH-1:0] tap_q;

    // I or Q of y[n] to y[n-3]
    for (genvar k = 0; k < 4; k++) begin : sample
      assign samples[k] = filter_takes_i[e] ? history[e][k][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]
                                            : history[e][k][SAMPLE_WIDTH-1:0];
    end

    // Phase 0
    always_ff @(posedge clk) begin
      whole <= samples[1];
    end

    // Phases 1/4, 1/2, 3/4
    for (genvar f = 1; f < PHASES; f++) begin : phase
      tile_filter #(
        .PHASE (f)
      ) filter (
        .clk     (clk),
        .samples (samples),
        .tap     (result[f])
      );
    end

    // Tap registers
    always_ff @(posedge tap_i_clk) begin
      whole_i <= whole;
      tap_i <= result;
    end

    always_ff @(posedge tap_q_clk) begin
      whole_q <= whole;
      tap_q <= result;
    end

    assign whole_taps[e] = {whole_i, whole_q};

    for (genvar f = 1; f < PHASES; f++) begin : tap_pair
      assign fraction_taps[e][f] = {tap_i[f], tap_q[f]};
    end
  end

endmodule
