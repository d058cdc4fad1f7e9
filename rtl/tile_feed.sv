// Feed sample and its history

module tile_feed
  import ttd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic feed_valid,
  input  logic [ELEMENTS*2*SAMPLE_WIDTH-1:0] feed_data,
  output logic [ELEMENTS-1:0][3:0][2*SAMPLE_WIDTH-1:0] history
);

  logic feed_clk;

  clock_gate feed_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  // Newest sample at index 0
  always_ff @(posedge feed_clk) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      history[e] <= {history[e][2:0], feed_data[2*SAMPLE_WIDTH*e +: 2*SAMPLE_WIDTH]};
    end
  end

endmodule
