// Ring segment with the shadow matrix, active matrix and status
//
// The segment shifts on ring_clk while ring_en is high; its first two
// positions take the synchronized status only while the busy flag is low, so
// a paused burst keeps the bits that sit there. The active
// matrix copies the shadow at the end of an odd word with swap set, only while
// our synchronizer of the late busy flag is low, so the shadow is then still.
// The tile contributes once its windows are ready and it has loaded a matrix
// since the core reset; that flag is also its ready status.

module tile_matrix
  import ttd_pkg::*;
(
  input  logic clk_core,
  input  logic ring_clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic ring_reset_n,
  input  logic odd,
  input  logic swap,
  input  logic ready,
  output logic contributes,
  input  logic ring_en,
  input  logic ring_busy,
  input  logic ring_in,
  output logic ring_out,
  output logic [ELEMENTS-1:0][BEAMS-1:0][SELECT_WIDTH-1:0] active
);

  logic ring_shift_clk;
  logic active_clk;
  logic busy_synced;
  logic ready_synced;
  logic toggle_synced;
  logic matrix_load;
  logic matrix_loaded;
  logic swap_toggle;
  logic [1:0] status;
  logic [SEGMENT_LENGTH-1:2] shadow;

  // Synchronizers
  sync_cell busy_sync (
    .clk (clk_core),
    .d   (ring_busy),
    .q   (busy_synced)
  );

  sync_cell ready_sync (
    .clk (ring_clk),
    .d   (contributes),
    .q   (ready_synced)
  );

  sync_cell toggle_sync (
    .clk (ring_clk),
    .d   (swap_toggle),
    .q   (toggle_synced)
  );

  // Status positions
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status <= 2'b00;
    end else if (ring_en) begin
      status <= {status[0], ring_in};
    end else if (!ring_busy) begin
      status <= {toggle_synced, ready_synced};
    end
  end

  // Shadow matrix
  clock_gate ring_gate (
    .clk         (ring_clk),
    .enable      (ring_en),
    .test_enable (scan_en),
    .gated_clk   (ring_shift_clk)
  );

  always_ff @(posedge ring_shift_clk) begin
    shadow <= {shadow[SEGMENT_LENGTH-2:2], status[1]};
  end

  assign ring_out = shadow[SEGMENT_LENGTH-1];

  // Active matrix
  assign matrix_load = odd && swap && !busy_synced;

  clock_gate active_gate (
    .clk         (clk_core),
    .enable      (matrix_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!reset_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      swap_toggle <= 1'b0;
    end else if (matrix_load) begin
      swap_toggle <= !swap_toggle;
    end
  end

  // Contribution flag
  // It rises at the load's own edge, so the first word that uses the new
  // matrix is also the first word that the partial sums let through.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      matrix_loaded <= 1'b0;
    end else if (matrix_load) begin
      matrix_loaded <= 1'b1;
    end
  end

  assign contributes = ready && matrix_loaded;

endmodule
