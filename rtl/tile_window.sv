// Tap windows of the four elements
//
// Each element keeps its last WINDOW_DEPTH samples in a ring of slots. A
// window load writes the newest sample's taps into the slot after the newest
// one and moves the newest pointer there, so only one slot of each element
// is clocked per sample and the others hold still. The crossbar finds a tap
// of depth d in slot newest - d. We store the phase 0 tap as the sample
// itself and append its two zero bits at the output.

module tile_window
  import ttd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic load,
  input  logic [ELEMENTS-1:0][2*SAMPLE_WIDTH-1:0] whole_taps,
  input  logic [ELEMENTS-1:0][PHASES-1:1][2*TAP_WIDTH-1:0] fraction_taps,
  output logic [SLOT_WIDTH-1:0] newest,
  output logic [ELEMENTS-1:0][TAP_COUNT-1:0][2*TAP_WIDTH-1:0] window
);

  localparam int PAD = TAP_WIDTH - SAMPLE_WIDTH;

  logic [SLOT_WIDTH-1:0] next_slot;

  assign next_slot = newest == SLOT_WIDTH'(WINDOW_DEPTH - 1) ? '0 : newest + 1'b1;

  // Newest pointer
  // A reset points it at the last slot, so the first load after it fills
  // slot 0. Its value only has to agree with the slots' contents, which the
  // partial sums ignore until the window is full again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newest <= SLOT_WIDTH'(WINDOW_DEPTH - 1);
    end else if (load) begin
      newest <= next_slot;
    end
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : element
    for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : slot
      logic slot_clk;
      logic [2*SAMPLE_WIDTH-1:0] whole;
      logic [PHASES-1:1][2*TAP_WIDTH-1:0] fraction;

      clock_gate slot_gate (
        .clk         (clk),
        .enable      (load && next_slot == SLOT_WIDTH'(k)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        whole <= whole_taps[e];
        fraction <= fraction_taps[e];
      end

      assign window[e][PHASES*k] = {whole[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH], PAD'(0),
                                    whole[SAMPLE_WIDTH-1:0], PAD'(0)};

      for (genvar f = 1; f < PHASES; f++) begin : phase
        assign window[e][PHASES*k + f] = fraction[f];
      end
    end
  end

endmodule
