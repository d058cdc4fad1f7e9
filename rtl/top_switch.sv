// Beam-switch sequencer
//
// A request is accepted when the phase is locked, the ring reads idle and
// loaded through our synchronizer, and no accepted request is younger than
// SWITCH_HOLDOFF cycles. We then count the age of the request in words at the
// pin registers: the marker for the tiles goes on the odd word of the sample
// before the switch sample, and a pulse runs down a register chain that
// reaches feeder k two cycles after feeder k - 1, as the cascade does.

module top_switch
  import cuanza_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             in_phase,
  input  logic             word_odd,
  input  logic             ring_ready,
  output logic             marker,
  output logic [TILES-1:0] feeder_swap,
  output logic             accepted_toggle,
  output logic             refused_toggle
);

  // The marker word is the first odd word at least MARKER_AGE words after the
  // request. Feeder 0 loads its delays seven cycles before the marker word's
  // successor is at the pins and three registers after the lead pulse, so the
  // lead comes ten words before the marker, on a word of the same phase.
  localparam int MARKER_AGE = SWITCH_LATENCY - 1;
  localparam int LEAD_AGE = MARKER_AGE - 10;
  localparam int AGE_WIDTH = $clog2(SWITCH_HOLDOFF + 1);
  localparam int CHAIN_LENGTH = 2 * TILES;

  logic ready_seen;
  logic accept;
  logic active;
  logic [AGE_WIDTH-1:0] age;
  logic lead;
  logic [CHAIN_LENGTH-1:0] chain;

  sync_cell #(
    .STAGES (2)
  ) ready_sync (
    .clk (clk),
    .d   (ring_ready),
    .q   (ready_seen)
  );

  // Accept rule
  assign accept = request && in_phase && ready_seen && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_toggle <= 1'b0;
      refused_toggle <= 1'b0;
    end else if (accept) begin
      accepted_toggle <= !accepted_toggle;
    end else if (request) begin
      refused_toggle <= !refused_toggle;
    end
  end

  // Request age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      age <= '0;
    end else if (accept) begin
      active <= 1'b1;
      age <= AGE_WIDTH'(1);
    end else if (active) begin
      active <= age != AGE_WIDTH'(SWITCH_HOLDOFF);
      age <= age + 1'b1;
    end
  end

  // Marker and feeder pulses
  assign marker = active && word_odd
                  && (age == AGE_WIDTH'(MARKER_AGE) || age == AGE_WIDTH'(MARKER_AGE + 1));
  assign lead = active && word_odd
                && (age == AGE_WIDTH'(LEAD_AGE) || age == AGE_WIDTH'(LEAD_AGE + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[CHAIN_LENGTH-2:0], lead};
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : feeder_tap
    assign feeder_swap[k] = chain[2*k+1];
  end

endmodule
