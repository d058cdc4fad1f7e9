// Cuanza-TTD top: eight beamformer tiles, their feeders and the chip's pins
//
// Element samples go from the pin registers through two lane stages to the
// eight feeders, which delay them by whole samples and feed their tiles. The
// beam sums pass from a pin register through one transit stage, the tiles 0
// to 7 and another transit stage to the output pin register. The configuration
// ring runs from the ring pins through the top's segment and then through the
// tiles column by column, each upper tile reached through the feedthroughs of
// the lower tile below it.

module cuanza_ttd
  import cuanza_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  beam_switch,
  input  logic                  elem_valid,
  input  logic [ELEM_WIDTH-1:0] elem_data,
  input  logic                  bsum_in_valid,
  input  logic [BSUM_WIDTH-1:0] bsum_in_data,
  output logic                  bsum_out_valid,
  output logic [BSUM_WIDTH-1:0] bsum_out_data,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_en,
  input  logic                  ring_in,
  output logic                  ring_out,
  input  logic                  scan_en,
  input  logic [9:0]            scan_in,
  output logic [9:0]            scan_out
);

  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] feeder_rst_n;
  logic core_rst_n;
  logic [TILES-1:0] tile_ring_rst_n;
  logic ring_front_rst_n;

  logic sample_slot;
  logic sample_present;
  logic [ELEM_WIDTH-1:0] sample_data;
  logic word_valid;
  logic word_odd;
  logic cascade_odd;
  logic [BSUM_WIDTH-1:0] word_data;
  logic in_phase;
  logic request;
  logic out_valid;
  logic [BSUM_WIDTH-1:0] out_data;

  logic marker;
  logic [TILES-1:0] feeder_swap;
  logic accepted_toggle;
  logic refused_toggle;
  logic phase_error_toggle;

  logic [TILES-1:0] lane_valid;
  logic [TILES-1:0][FEED_WIDTH-1:0] lane_data;
  logic [TILES-1:0] feeder_valid;
  logic [TILES-1:0][FEED_WIDTH-1:0] feeder_data;
  logic [ELEMENTS-1:0][DELAY_WIDTH-1:0] shadow_delay;

  logic link_valid [TILES+1];
  logic link_odd [TILES];
  logic link_swap [TILES];
  logic [BSUM_WIDTH-1:0] link_data [TILES+1];

  logic ring_shift;
  logic ring_shift_data;
  logic ring_busy;
  logic ring_loaded;
  logic ring_ready;
  logic [COLUMNS:0] column_ring;
  logic [COLUMNS-1:0] lower_ring_out;
  logic [COLUMNS-1:0] upper_ring_in;
  logic [COLUMNS-1:0] upper_ring_out;
  logic [COLUMNS-1:0] upper_ring_en;
  logic [COLUMNS-1:0] upper_ring_busy;
  logic [COLUMNS-1:0] upper_feed_valid;
  logic [COLUMNS-1:0][FEED_WIDTH-1:0] upper_feed_data;

  logic [SCAN_CHAINS-1:0] scan_link [TILES+1];

  // Resets
  top_reset #(
    .LOCALS (TILES + 1)
  ) core_reset (
    .clk         (clk_core),
    .reset_pin_n (rst_n),
    .tile_rst_n  (tile_rst_n),
    .local_rst_n ({core_rst_n, feeder_rst_n})
  );

  top_reset #(
    .LOCALS (1)
  ) ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .tile_rst_n  (tile_ring_rst_n),
    .local_rst_n (ring_front_rst_n)
  );

  // Core pins and phase lock
  top_pins pins (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .beam_switch        (beam_switch),
    .elem_valid         (elem_valid),
    .elem_data          (elem_data),
    .bsum_in_valid      (bsum_in_valid),
    .bsum_in_data       (bsum_in_data),
    .bsum_out_valid     (bsum_out_valid),
    .bsum_out_data      (bsum_out_data),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .sample_slot        (sample_slot),
    .sample_present     (sample_present),
    .sample_data        (sample_data),
    .word_valid         (word_valid),
    .word_odd           (word_odd),
    .cascade_odd        (cascade_odd),
    .word_data          (word_data),
    .in_phase           (in_phase),
    .request            (request),
    .phase_error_toggle (phase_error_toggle)
  );

  // Beam switch
  top_switch switch_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request         (request),
    .in_phase        (in_phase),
    .word_odd        (word_odd),
    .ring_ready      (ring_ready),
    .marker          (marker),
    .feeder_swap     (feeder_swap),
    .accepted_toggle (accepted_toggle),
    .refused_toggle  (refused_toggle)
  );

  // Element lanes and feeders
  top_lanes lanes (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .feeder_rst_n   (feeder_rst_n),
    .scan_en        (scan_en),
    .sample_slot    (sample_slot),
    .sample_present (sample_present),
    .sample_data    (sample_data),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data)
  );

  // Feeders, feeder k next to tile k
  feeder feeder_0 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[0]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[0]),
    .in_data      (lane_data[0]),
    .swap         (feeder_swap[0]),
    .shadow_delay (shadow_delay[3:0]),
    .feed_valid   (feeder_valid[0]),
    .feed_data    (feeder_data[0])
  );

  feeder feeder_1 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[1]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[1]),
    .in_data      (lane_data[1]),
    .swap         (feeder_swap[1]),
    .shadow_delay (shadow_delay[11:8]),
    .feed_valid   (feeder_valid[1]),
    .feed_data    (feeder_data[1])
  );

  feeder feeder_2 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[2]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[2]),
    .in_data      (lane_data[2]),
    .swap         (feeder_swap[2]),
    .shadow_delay (shadow_delay[19:16]),
    .feed_valid   (feeder_valid[2]),
    .feed_data    (feeder_data[2])
  );

  feeder feeder_3 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[3]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[3]),
    .in_data      (lane_data[3]),
    .swap         (feeder_swap[3]),
    .shadow_delay (shadow_delay[27:24]),
    .feed_valid   (feeder_valid[3]),
    .feed_data    (feeder_data[3])
  );

  feeder feeder_4 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[4]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[4]),
    .in_data      (lane_data[4]),
    .swap         (feeder_swap[4]),
    .shadow_delay (shadow_delay[31:28]),
    .feed_valid   (feeder_valid[4]),
    .feed_data    (feeder_data[4])
  );

  feeder feeder_5 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[5]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[5]),
    .in_data      (lane_data[5]),
    .swap         (feeder_swap[5]),
    .shadow_delay (shadow_delay[23:20]),
    .feed_valid   (feeder_valid[5]),
    .feed_data    (feeder_data[5])
  );

  feeder feeder_6 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[6]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[6]),
    .in_data      (lane_data[6]),
    .swap         (feeder_swap[6]),
    .shadow_delay (shadow_delay[15:12]),
    .feed_valid   (feeder_valid[6]),
    .feed_data    (feeder_data[6])
  );

  feeder feeder_7 (
    .clk          (clk_core),
    .rst_n        (feeder_rst_n[7]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid[7]),
    .in_data      (lane_data[7]),
    .swap         (feeder_swap[7]),
    .shadow_delay (shadow_delay[7:4]),
    .feed_valid   (feeder_valid[7]),
    .feed_data    (feeder_data[7])
  );

  // Beam-sum transit stages
  // Words before the lock are odd all along the cascade, reset included, so
  // that the first feed samples meet odd words at every tile
  top_transit #(
    .CONTROL_WIDTH (3),
    .CONTROL_RESET (3'b010)
  ) transit_in (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .control_in  ({word_valid, cascade_odd, marker}),
    .data_in     (word_data),
    .control_out ({link_valid[0], link_odd[0], link_swap[0]}),
    .data_out    (link_data[0])
  );

  top_transit #(
    .CONTROL_WIDTH (1)
  ) transit_out (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .control_in  (link_valid[TILES]),
    .data_in     (link_data[TILES]),
    .control_out (out_valid),
    .data_out    (out_data)
  );

  // Configuration ring
  top_ring ring_front (
    .ring_clk    (ring_clk),
    .rst_n       (ring_front_rst_n),
    .ring_en     (ring_en),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_return (column_ring[COLUMNS]),
    .shift       (ring_shift),
    .shift_data  (ring_shift_data),
    .busy_late   (ring_busy),
    .loaded      (ring_loaded),
    .ready       (ring_ready)
  );

  top_ring_segment ring_segment (
    .ring_clk           (ring_clk),
    .scan_en            (scan_en),
    .shift              (ring_shift),
    .shift_data         (ring_shift_data),
    .busy_late          (ring_busy),
    .loaded             (ring_loaded),
    .accepted_toggle    (accepted_toggle),
    .refused_toggle     (refused_toggle),
    .phase_error_toggle (phase_error_toggle),
    .shadow_delay       (shadow_delay),
    .segment_out        (column_ring[0])
  );

  // Tiles, in cascade order; ring order 0, 7, 1, 6, 2, 5, 3, 4

  ttd_tile tile_0 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[0]),
    .ring_rst_n        (tile_ring_rst_n[0]),
    .bsum_in_valid     (link_valid[0]),
    .bsum_in_odd       (link_odd[0]),
    .bsum_in_swap      (link_swap[0]),
    .bsum_in_data      (link_data[0]),
    .bsum_out_valid    (link_valid[1]),
    .bsum_out_odd      (link_odd[1]),
    .bsum_out_swap     (link_swap[1]),
    .bsum_out_data     (link_data[1]),
    .feed_valid        (feeder_valid[0]),
    .feed_data         (feeder_data[0]),
    .ft_feed_in_valid  (feeder_valid[7]),
    .ft_feed_in_data   (feeder_data[7]),
    .ft_feed_out_valid (upper_feed_valid[0]),
    .ft_feed_out_data  (upper_feed_data[0]),
    .ring_en           (ring_shift),
    .ring_busy         (ring_busy),
    .ring_in           (column_ring[0]),
    .ring_out          (lower_ring_out[0]),
    .ft_ring_en_in     (ring_shift),
    .ft_ring_busy_in   (ring_busy),
    .ft_ring_in_in     (lower_ring_out[0]),
    .ft_ring_en_out    (upper_ring_en[0]),
    .ft_ring_busy_out  (upper_ring_busy[0]),
    .ft_ring_in_out    (upper_ring_in[0]),
    .ft_ring_out_in    (upper_ring_out[0]),
    .ft_ring_out_out   (column_ring[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[0]),
    .scan_out          (scan_link[1])
  );

  ttd_tile tile_1 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[1]),
    .ring_rst_n        (tile_ring_rst_n[1]),
    .bsum_in_valid     (link_valid[1]),
    .bsum_in_odd       (link_odd[1]),
    .bsum_in_swap      (link_swap[1]),
    .bsum_in_data      (link_data[1]),
    .bsum_out_valid    (link_valid[2]),
    .bsum_out_odd      (link_odd[2]),
    .bsum_out_swap     (link_swap[2]),
    .bsum_out_data     (link_data[2]),
    .feed_valid        (feeder_valid[1]),
    .feed_data         (feeder_data[1]),
    .ft_feed_in_valid  (feeder_valid[6]),
    .ft_feed_in_data   (feeder_data[6]),
    .ft_feed_out_valid (upper_feed_valid[1]),
    .ft_feed_out_data  (upper_feed_data[1]),
    .ring_en           (ring_shift),
    .ring_busy         (ring_busy),
    .ring_in           (column_ring[1]),
    .ring_out          (lower_ring_out[1]),
    .ft_ring_en_in     (ring_shift),
    .ft_ring_busy_in   (ring_busy),
    .ft_ring_in_in     (lower_ring_out[1]),
    .ft_ring_en_out    (upper_ring_en[1]),
    .ft_ring_busy_out  (upper_ring_busy[1]),
    .ft_ring_in_out    (upper_ring_in[1]),
    .ft_ring_out_in    (upper_ring_out[1]),
    .ft_ring_out_out   (column_ring[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[1]),
    .scan_out          (scan_link[2])
  );

  ttd_tile tile_2 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[2]),
    .ring_rst_n        (tile_ring_rst_n[2]),
    .bsum_in_valid     (link_valid[2]),
    .bsum_in_odd       (link_odd[2]),
    .bsum_in_swap      (link_swap[2]),
    .bsum_in_data      (link_data[2]),
    .bsum_out_valid    (link_valid[3]),
    .bsum_out_odd      (link_odd[3]),
    .bsum_out_swap     (link_swap[3]),
    .bsum_out_data     (link_data[3]),
    .feed_valid        (feeder_valid[2]),
    .feed_data         (feeder_data[2]),
    .ft_feed_in_valid  (feeder_valid[5]),
    .ft_feed_in_data   (feeder_data[5]),
    .ft_feed_out_valid (upper_feed_valid[2]),
    .ft_feed_out_data  (upper_feed_data[2]),
    .ring_en           (ring_shift),
    .ring_busy         (ring_busy),
    .ring_in           (column_ring[2]),
    .ring_out          (lower_ring_out[2]),
    .ft_ring_en_in     (ring_shift),
    .ft_ring_busy_in   (ring_busy),
    .ft_ring_in_in     (lower_ring_out[2]),
    .ft_ring_en_out    (upper_ring_en[2]),
    .ft_ring_busy_out  (upper_ring_busy[2]),
    .ft_ring_in_out    (upper_ring_in[2]),
    .ft_ring_out_in    (upper_ring_out[2]),
    .ft_ring_out_out   (column_ring[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[2]),
    .scan_out          (scan_link[3])
  );

  ttd_tile tile_3 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[3]),
    .ring_rst_n        (tile_ring_rst_n[3]),
    .bsum_in_valid     (link_valid[3]),
    .bsum_in_odd       (link_odd[3]),
    .bsum_in_swap      (link_swap[3]),
    .bsum_in_data      (link_data[3]),
    .bsum_out_valid    (link_valid[4]),
    .bsum_out_odd      (link_odd[4]),
    .bsum_out_swap     (link_swap[4]),
    .bsum_out_data     (link_data[4]),
    .feed_valid        (feeder_valid[3]),
    .feed_data         (feeder_data[3]),
    .ft_feed_in_valid  (feeder_valid[4]),
    .ft_feed_in_data   (feeder_data[4]),
    .ft_feed_out_valid (upper_feed_valid[3]),
    .ft_feed_out_data  (upper_feed_data[3]),
    .ring_en           (ring_shift),
    .ring_busy         (ring_busy),
    .ring_in           (column_ring[3]),
    .ring_out          (lower_ring_out[3]),
    .ft_ring_en_in     (ring_shift),
    .ft_ring_busy_in   (ring_busy),
    .ft_ring_in_in     (lower_ring_out[3]),
    .ft_ring_en_out    (upper_ring_en[3]),
    .ft_ring_busy_out  (upper_ring_busy[3]),
    .ft_ring_in_out    (upper_ring_in[3]),
    .ft_ring_out_in    (upper_ring_out[3]),
    .ft_ring_out_out   (column_ring[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[3]),
    .scan_out          (scan_link[4])
  );

  ttd_tile tile_4 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[4]),
    .ring_rst_n        (tile_ring_rst_n[4]),
    .bsum_in_valid     (link_valid[4]),
    .bsum_in_odd       (link_odd[4]),
    .bsum_in_swap      (link_swap[4]),
    .bsum_in_data      (link_data[4]),
    .bsum_out_valid    (link_valid[5]),
    .bsum_out_odd      (link_odd[5]),
    .bsum_out_swap     (link_swap[5]),
    .bsum_out_data     (link_data[5]),
    .feed_valid        (upper_feed_valid[3]),
    .feed_data         (upper_feed_data[3]),
    .ft_feed_in_valid  (1'b0),
    .ft_feed_in_data   ('0),
    .ft_feed_out_valid (),
    .ft_feed_out_data  (),
    .ring_en           (upper_ring_en[3]),
    .ring_busy         (upper_ring_busy[3]),
    .ring_in           (upper_ring_in[3]),
    .ring_out          (upper_ring_out[3]),
    .ft_ring_en_in     (1'b0),
    .ft_ring_busy_in   (1'b0),
    .ft_ring_in_in     (1'b0),
    .ft_ring_en_out    (),
    .ft_ring_busy_out  (),
    .ft_ring_in_out    (),
    .ft_ring_out_in    (1'b0),
    .ft_ring_out_out   (),
    .scan_en           (scan_en),
    .scan_in           (scan_link[4]),
    .scan_out          (scan_link[5])
  );

  ttd_tile tile_5 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[5]),
    .ring_rst_n        (tile_ring_rst_n[5]),
    .bsum_in_valid     (link_valid[5]),
    .bsum_in_odd       (link_odd[5]),
    .bsum_in_swap      (link_swap[5]),
    .bsum_in_data      (link_data[5]),
    .bsum_out_valid    (link_valid[6]),
    .bsum_out_odd      (link_odd[6]),
    .bsum_out_swap     (link_swap[6]),
    .bsum_out_data     (link_data[6]),
    .feed_valid        (upper_feed_valid[2]),
    .feed_data         (upper_feed_data[2]),
    .ft_feed_in_valid  (1'b0),
    .ft_feed_in_data   ('0),
    .ft_feed_out_valid (),
    .ft_feed_out_data  (),
    .ring_en           (upper_ring_en[2]),
    .ring_busy         (upper_ring_busy[2]),
    .ring_in           (upper_ring_in[2]),
    .ring_out          (upper_ring_out[2]),
    .ft_ring_en_in     (1'b0),
    .ft_ring_busy_in   (1'b0),
    .ft_ring_in_in     (1'b0),
    .ft_ring_en_out    (),
    .ft_ring_busy_out  (),
    .ft_ring_in_out    (),
    .ft_ring_out_in    (1'b0),
    .ft_ring_out_out   (),
    .scan_en           (scan_en),
    .scan_in           (scan_link[5]),
    .scan_out          (scan_link[6])
  );

  ttd_tile tile_6 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[6]),
    .ring_rst_n        (tile_ring_rst_n[6]),
    .bsum_in_valid     (link_valid[6]),
    .bsum_in_odd       (link_odd[6]),
    .bsum_in_swap      (link_swap[6]),
    .bsum_in_data      (link_data[6]),
    .bsum_out_valid    (link_valid[7]),
    .bsum_out_odd      (link_odd[7]),
    .bsum_out_swap     (link_swap[7]),
    .bsum_out_data     (link_data[7]),
    .feed_valid        (upper_feed_valid[1]),
    .feed_data         (upper_feed_data[1]),
    .ft_feed_in_valid  (1'b0),
    .ft_feed_in_data   ('0),
    .ft_feed_out_valid (),
    .ft_feed_out_data  (),
    .ring_en           (upper_ring_en[1]),
    .ring_busy         (upper_ring_busy[1]),
    .ring_in           (upper_ring_in[1]),
    .ring_out          (upper_ring_out[1]),
    .ft_ring_en_in     (1'b0),
    .ft_ring_busy_in   (1'b0),
    .ft_ring_in_in     (1'b0),
    .ft_ring_en_out    (),
    .ft_ring_busy_out  (),
    .ft_ring_in_out    (),
    .ft_ring_out_in    (1'b0),
    .ft_ring_out_out   (),
    .scan_en           (scan_en),
    .scan_in           (scan_link[6]),
    .scan_out          (scan_link[7])
  );

  ttd_tile tile_7 (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (tile_rst_n[7]),
    .ring_rst_n        (tile_ring_rst_n[7]),
    .bsum_in_valid     (link_valid[7]),
    .bsum_in_odd       (link_odd[7]),
    .bsum_in_swap      (link_swap[7]),
    .bsum_in_data      (link_data[7]),
    .bsum_out_valid    (link_valid[8]),
    .bsum_out_odd      (),
    .bsum_out_swap     (),
    .bsum_out_data     (link_data[8]),
    .feed_valid        (upper_feed_valid[0]),
    .feed_data         (upper_feed_data[0]),
    .ft_feed_in_valid  (1'b0),
    .ft_feed_in_data   ('0),
    .ft_feed_out_valid (),
    .ft_feed_out_data  (),
    .ring_en           (upper_ring_en[0]),
    .ring_busy         (upper_ring_busy[0]),
    .ring_in           (upper_ring_in[0]),
    .ring_out          (upper_ring_out[0]),
    .ft_ring_en_in     (1'b0),
    .ft_ring_busy_in   (1'b0),
    .ft_ring_in_in     (1'b0),
    .ft_ring_en_out    (),
    .ft_ring_busy_out  (),
    .ft_ring_in_out    (),
    .ft_ring_out_in    (1'b0),
    .ft_ring_out_out   (),
    .scan_en           (scan_en),
    .scan_in           (scan_link[7]),
    .scan_out          (scan_link[8])
  );

  // Scan chains
  // The top's own chains are stitched later, on scan_in[9:5] and scan_out[9:5].
  assign scan_link[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out = {{SCAN_CHAINS{1'b0}}, scan_link[TILES]};

endmodule
