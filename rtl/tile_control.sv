// Tile resets, feed pipeline flags and ready count
//
// We register both resets once and follow each feed sample through the
// interpolator with a flag per stage. The ready count advances when a fed
// sample enters the window, and ready rises with the window's sample W + 2.

module tile_control
  import ttd_pkg::*;
(
  input  logic clk_core,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic feed_valid,
  input  logic window_load,
  output logic reset_n,
  output logic ring_reset_n,
  output logic [ELEMENTS-1:0] filter_takes_i,
  output logic result_is_i,
  output logic result_is_q,
  output logic ready
);

  localparam int COUNT_WIDTH = $clog2(READY_SAMPLE + 1);

  logic taps_are_new;
  logic [COUNT_WIDTH-1:0] sample_count;

  // Reset registers
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Feed sample flags, the filter select once per element to keep its fan-out low
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      filter_takes_i <= '0;
      result_is_i <= 1'b0;
      result_is_q <= 1'b0;
      taps_are_new <= 1'b0;
    end else begin
      filter_takes_i <= {ELEMENTS{feed_valid}};
      result_is_i <= filter_takes_i[0];
      result_is_q <= result_is_i;
      taps_are_new <= result_is_q;
    end
  end

  // Ready count
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sample_count <= '0;
      ready <= 1'b0;
    end else if (window_load && taps_are_new) begin
      if (sample_count == COUNT_WIDTH'(READY_SAMPLE)) begin
        ready <= 1'b1;
      end else begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

endmodule
