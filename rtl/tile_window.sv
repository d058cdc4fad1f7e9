// Tap windows of the four elements
//
// A window load shifts every element's taps up by one sample and puts the
// newest sample's four taps at indices 0 to 3. We store the phase 0 tap as
// the sample itself and append its two zero bits at the output.

module tile_window
  import ttd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic [ELEMENTS-1:0][2*SAMPLE_WIDTH-1:0] whole_taps,
  input  logic [ELEMENTS-1:0][PHASES-1:1][2*TAP_WIDTH-1:0] fraction_taps,
  output logic [ELEMENTS-1:0][TAP_COUNT-1:0][2*TAP_WIDTH-1:0] window
);

  localparam int PAD = TAP_WIDTH - SAMPLE_WIDTH;

  for (genvar e = 0; e < ELEMENTS; e++) begin : element
    logic window_clk;
    logic [WINDOW_DEPTH-1:0][2*SAMPLE_WIDTH-1:0] whole;
    logic [WINDOW_DEPTH-1:0][PHASES-1:1][2*TAP_WIDTH-1:0] fraction;

    clock_gate window_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      whole <= {whole[WINDOW_DEPTH-2:0], whole_taps[e]};
      fraction <= {fraction[WINDOW_DEPTH-2:0], fraction_taps[e]};
    end

    for (genvar d = 0; d < WINDOW_DEPTH; d++) begin : depth
      assign window[e][PHASES*d] = {whole[d][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH], PAD'(0),
                                    whole[d][SAMPLE_WIDTH-1:0], PAD'(0)};

      for (genvar f = 1; f < PHASES; f++) begin : phase
        assign window[e][PHASES*d + f] = fraction[d][f];
      end
    end
  end

endmodule
