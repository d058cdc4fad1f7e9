// Top segment of the configuration ring: status and shadow coarse delays

module top_ring_segment
  import cuanza_pkg::*;
(
  input  logic                                 ring_clk,
  input  logic                                 scan_en,
  input  logic                                 shift,
  input  logic                                 shift_data,
  input  logic                                 busy_late,
  input  logic                                 loaded,
  input  logic                                 accepted_toggle,
  input  logic                                 refused_toggle,
  input  logic                                 phase_error_toggle,
  output logic [ELEMENTS-1:0][DELAY_WIDTH-1:0] shadow_delay,
  output logic                                 segment_out
);

  logic accepted_seen;
  logic refused_seen;
  logic phase_error_seen;
  logic [STATUS_BITS-1:0] status;
  logic [SHADOW_BITS-1:0] shadow;
  logic shadow_clk;

  // Core status into the ring domain
  sync_cell #(
    .STAGES (2)
  ) accepted_sync (
    .clk (ring_clk),
    .d   (accepted_toggle),
    .q   (accepted_seen)
  );

  sync_cell #(
    .STAGES (2)
  ) refused_sync (
    .clk (ring_clk),
    .d   (refused_toggle),
    .q   (refused_seen)
  );

  sync_cell #(
    .STAGES (2)
  ) phase_error_sync (
    .clk (ring_clk),
    .d   (phase_error_toggle),
    .q   (phase_error_seen)
  );

  // Status positions 0 to 3: captured only while the late flag is low, so a
  // burst shifts out the status as it was when the burst began and a paused
  // burst keeps the bits that sit here
  always_ff @(posedge ring_clk) begin
    if (shift) begin
      status <= {status[STATUS_BITS-2:0], shift_data};
    end else if (!busy_late) begin
      status <= {phase_error_seen, refused_seen, accepted_seen, loaded};
    end
  end

  // Shadow coarse delays, element e bit t at position 4 + 9e + t
  clock_gate shadow_gate (
    .clk         (ring_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {shadow[SHADOW_BITS-2:0], status[STATUS_BITS-1]};
  end

  assign shadow_delay = shadow;
  assign segment_out = shadow[SHADOW_BITS-1];

endmodule
