// Tap selection for the eight beam slots
//
// Each of the 32 selectors picks one window tap of one element for one slot.
// The odd bit of the input word chooses between the matrix entries of beam s
// and beam s + 8 before the decode, so it drives 128 small multiplexers
// rather than the tap multiplexers themselves. An index past the window
// selects zero.

module tile_crossbar
  import ttd_pkg::*;
(
  input  logic odd,
  input  logic [ELEMENTS-1:0][TAP_COUNT-1:0][2*TAP_WIDTH-1:0] window,
  input  logic [ELEMENTS-1:0][BEAMS-1:0][SELECT_WIDTH-1:0] matrix,
  output logic [SLOTS-1:0][ELEMENTS-1:0][2*TAP_WIDTH-1:0] selected
);

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar e = 0; e < ELEMENTS; e++) begin : element
      logic [SELECT_WIDTH-1:0] index;

      assign index = odd ? matrix[e][s + SLOTS] : matrix[e][s];

      if (TAP_COUNT == 1 << SELECT_WIDTH) begin : full
        assign selected[s][e] = window[e][index];
      end else begin : partial
        assign selected[s][e] = index < SELECT_WIDTH'(TAP_COUNT) ? window[e][index] : '0;
      end
    end
  end

endmodule
