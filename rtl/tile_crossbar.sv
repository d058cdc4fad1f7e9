// Tap selection for the eight beam slots
//
// Each of the 32 selectors picks one window tap of one element for one slot.
// A matrix entry names a tap by its depth in samples and its phase, and the
// window keeps depth d in slot newest - d. We turn both entries of a selector
// (beam s and beam s + 8) into slot and phase from the registers alone, and
// the odd bit of the input word then chooses between them, so the late odd
// bit still drives only small multiplexers ahead of the tap multiplexers. A
// depth past the window selects zero.

module tile_crossbar
  import ttd_pkg::*;
(
  input  logic odd,
  input  logic [SLOT_WIDTH-1:0] newest,
  input  logic [ELEMENTS-1:0][TAP_COUNT-1:0][2*TAP_WIDTH-1:0] window,
  input  logic [ELEMENTS-1:0][BEAMS-1:0][SELECT_WIDTH-1:0] matrix,
  output logic [SLOTS-1:0][ELEMENTS-1:0][2*TAP_WIDTH-1:0] selected
);

  localparam int DEPTH_WIDTH = SELECT_WIDTH - 2;

  // Slot and phase of a matrix entry, and whether it lies inside the window.
  // A pointer past the last slot, which no reset leaves, selects zero rather
  // than a tap that does not exist.
  function automatic logic [SELECT_WIDTH:0] place(logic [SLOT_WIDTH-1:0] newest_slot,
                                                  logic [SELECT_WIDTH-1:0] entry);
    logic [DEPTH_WIDTH-1:0] depth;
    logic [SLOT_WIDTH:0] slot;

    depth = entry[SELECT_WIDTH-1:2];
    if ({1'b0, newest_slot} >= (SLOT_WIDTH+1)'(depth)) begin
      slot = {1'b0, newest_slot} - (SLOT_WIDTH+1)'(depth);
    end else begin
      slot = {1'b0, newest_slot} + (SLOT_WIDTH+1)'(WINDOW_DEPTH) - (SLOT_WIDTH+1)'(depth);
    end
    return {entry < SELECT_WIDTH'(TAP_COUNT) && slot < (SLOT_WIDTH+1)'(WINDOW_DEPTH),
            SELECT_WIDTH'(PHASES * slot) + SELECT_WIDTH'(entry[1:0])};
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar e = 0; e < ELEMENTS; e++) begin : element
      logic [SELECT_WIDTH:0] even_place;
      logic [SELECT_WIDTH:0] odd_place;
      logic [SELECT_WIDTH:0] chosen;

      assign even_place = place(newest, matrix[e][s]);
      assign odd_place = place(newest, matrix[e][s + SLOTS]);
      assign chosen = odd ? odd_place : even_place;

      assign selected[s][e] = chosen[SELECT_WIDTH] ? window[e][chosen[SELECT_WIDTH-1:0]] : '0;
    end
  end

endmodule
