// Element lanes from the pin registers to the feeders
//
// Two register stages carry the element samples across the die: the first
// next to the pins, the second next to each feeder, where it is the feeder's
// input register. A stage loads only in sample slots, so odd-cycle data never
// reaches the lanes, and a slot without elem_valid enters a zero sample.

module top_lanes
  import cuanza_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [TILES-1:0]                    feeder_rst_n,
  input  logic                                scan_en,
  input  logic                                sample_slot,
  input  logic                                sample_present,
  input  logic [ELEM_WIDTH-1:0]               sample_data,
  output logic [TILES-1:0]                    lane_valid,
  output logic [TILES-1:0][FEED_WIDTH-1:0]    lane_data
);

  logic first_clk;
  logic first_valid;
  logic [ELEM_WIDTH-1:0] first_data;

  // First stage
  clock_gate first_gate (
    .clk         (clk),
    .enable      (sample_slot),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= sample_present ? sample_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= sample_slot;
    end
  end

  // Second stage, one per feeder
  for (genvar k = 0; k < TILES; k++) begin : feeder_lane
    logic second_clk;
    logic second_valid;
    logic [FEED_WIDTH-1:0] second_data;

    clock_gate second_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_data <= first_data[FEED_WIDTH*element_group(k) +: FEED_WIDTH];
    end

    always_ff @(posedge clk) begin
      if (!feeder_rst_n[k]) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= first_valid;
      end
    end

    assign lane_valid[k] = second_valid;
    assign lane_data[k] = second_data;
  end

endmodule
