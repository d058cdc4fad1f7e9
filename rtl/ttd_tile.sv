// Beamformer tile: four elements, sixteen beams, one stage of the cascade
//
// Each feed sample passes through the interpolators into a window of taps per
// element. For every cascade word the crossbar picks one tap per element and
// slot from the active delay matrix, and the cascade stage adds their sum onto
// the incoming beam sums two cycles later. The configuration ring holds the
// shadow matrix that a swap copies into the active one.

module ttd_tile
  import ttd_pkg::*;
(
  input  logic clk_core,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic bsum_in_valid,
  input  logic bsum_in_odd,
  input  logic bsum_in_swap,
  input  logic [WORD_WIDTH-1:0] bsum_in_data,
  output logic bsum_out_valid,
  output logic bsum_out_odd,
  output logic bsum_out_swap,
  output logic [WORD_WIDTH-1:0] bsum_out_data,
  input  logic feed_valid,
  input  logic [ELEMENTS*2*SAMPLE_WIDTH-1:0] feed_data,
  input  logic ft_feed_in_valid,
  input  logic [ELEMENTS*2*SAMPLE_WIDTH-1:0] ft_feed_in_data,
  output logic ft_feed_out_valid,
  output logic [ELEMENTS*2*SAMPLE_WIDTH-1:0] ft_feed_out_data,
  input  logic ring_en,
  input  logic ring_busy,
  input  logic ring_in,
  output logic ring_out,
  input  logic ft_ring_en_in,
  input  logic ft_ring_busy_in,
  input  logic ft_ring_in_in,
  output logic ft_ring_en_out,
  output logic ft_ring_busy_out,
  output logic ft_ring_in_out,
  input  logic ft_ring_out_in,
  output logic ft_ring_out_out,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] scan_out
);

  logic reset_n;
  logic ring_reset_n;
  logic [ELEMENTS-1:0] filter_takes_i;
  logic result_is_i;
  logic result_is_q;
  logic ready;
  logic contributes;
  logic [ELEMENTS-1:0][3:0][2*SAMPLE_WIDTH-1:0] history;
  logic [ELEMENTS-1:0][2*SAMPLE_WIDTH-1:0] whole_taps;
  logic [ELEMENTS-1:0][PHASES-1:1][2*TAP_WIDTH-1:0] fraction_taps;
  logic [SLOT_WIDTH-1:0] newest;
  logic [ELEMENTS-1:0][TAP_COUNT-1:0][2*TAP_WIDTH-1:0] window;
  logic [ELEMENTS-1:0][BEAMS-1:0][SELECT_WIDTH-1:0] active;
  logic [SLOTS-1:0][ELEMENTS-1:0][2*TAP_WIDTH-1:0] selected;

  tile_control control (
    .clk_core       (clk_core),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .feed_valid     (feed_valid),
    .window_load    (bsum_in_odd),
    .reset_n        (reset_n),
    .ring_reset_n   (ring_reset_n),
    .filter_takes_i (filter_takes_i),
    .result_is_i    (result_is_i),
    .result_is_q    (result_is_q),
    .ready          (ready)
  );

  tile_feed feed (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .feed_valid (feed_valid),
    .feed_data  (feed_data),
    .history    (history)
  );

  tile_interp interp (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .filter_takes_i (filter_takes_i),
    .result_is_i    (result_is_i),
    .result_is_q    (result_is_q),
    .history        (history),
    .whole_taps     (whole_taps),
    .fraction_taps  (fraction_taps)
  );

  tile_window window_bank (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .load          (bsum_in_odd),
    .whole_taps    (whole_taps),
    .fraction_taps (fraction_taps),
    .newest        (newest),
    .window        (window)
  );

  tile_matrix matrix (
    .clk_core     (clk_core),
    .ring_clk     (ring_clk),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .ring_reset_n (ring_reset_n),
    .odd          (bsum_in_odd),
    .swap         (bsum_in_swap),
    .ready        (ready),
    .contributes  (contributes),
    .ring_en      (ring_en),
    .ring_busy    (ring_busy),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .active       (active)
  );

  tile_crossbar crossbar (
    .odd      (bsum_in_odd),
    .newest   (newest),
    .window   (window),
    .matrix   (active),
    .selected (selected)
  );

  tile_cascade cascade (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .ready          (contributes),
    .bsum_in_valid  (bsum_in_valid),
    .bsum_in_odd    (bsum_in_odd),
    .bsum_in_swap   (bsum_in_swap),
    .bsum_in_data   (bsum_in_data),
    .selected       (selected),
    .bsum_out_valid (bsum_out_valid),
    .bsum_out_odd   (bsum_out_odd),
    .bsum_out_swap  (bsum_out_swap),
    .bsum_out_data  (bsum_out_data)
  );

  // Feedthroughs
  assign ft_feed_out_valid = ft_feed_in_valid;
  assign ft_feed_out_data = ft_feed_in_data;
  assign ft_ring_en_out = ft_ring_en_in;
  assign ft_ring_busy_out = ft_ring_busy_in;
  assign ft_ring_in_out = ft_ring_in_in;
  assign ft_ring_out_out = ft_ring_out_in;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Checks
  // Each starts after the first reset of its domain that holds for
  // ARMING_CYCLES samples. From a random start the top's reset tree brings up
  // to six samples of old state to reset_n, and a low among them would start
  // the checks while the tile's inputs are still unknown. Scan shift leaves
  // the tile's inputs undefined until the next reset, so scan_en stops the
  // checks until then. Only the assertions read these registers, so
  // synthesis drops them.
  localparam int ARMING_CYCLES = 7;

  logic [ARMING_CYCLES-1:0] core_reset_history = '1;
  logic [ARMING_CYCLES-1:0] ring_reset_history = '1;
  logic core_checks_on = 1'b0;
  logic ring_checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[ARMING_CYCLES-2:0], reset_n};
    if (scan_en) begin
      core_checks_on <= 1'b0;
    end else if (core_reset_history == '0) begin
      core_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[ARMING_CYCLES-2:0], ring_reset_n};
    if (scan_en) begin
      ring_checks_on <= 1'b0;
    end else if (ring_reset_history == '0) begin
      ring_checks_on <= 1'b1;
    end
  end

  // Both words of a sample see one window and one matrix
  assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !core_checks_on)
    ($past(reset_n) && !$past(bsum_in_odd) && bsum_in_odd) |-> ($stable(window) && $stable(newest) && $stable(active)));

  // Feeds come with odd words
  assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !core_checks_on) feed_valid |-> bsum_in_odd);

  // The segment shifts only under the late busy flag, which keeps matrix loads off a moving shadow
  assert property (@(posedge ring_clk) disable iff (ring_reset_n !== 1'b1 || !ring_checks_on) ring_en |-> ring_busy);

endmodule
