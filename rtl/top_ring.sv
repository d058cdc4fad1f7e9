// Configuration ring front end on ring_clk
//
// A ring_en sample shifts the ring SHIFT_DELAY edges later together with its
// ring_in bit. The early busy flag covers the samples from that edge on to
// five edges after the last, the late flag two to four edges after each, so
// the late flag rises two edges after the early one and falls one edge
// before. A shift counter modulo the ring length tells when the ring holds a
// whole load, and the ready flag (early flag low and loaded) goes to the core.
// While the shifts since the ring reset are not a whole multiple of the ring
// length, the late flag, and with it the early flag, stays high, so a paused
// burst keeps every bit and no tile loads a part-shifted matrix.

module top_ring
  import cuanza_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_en,
  input  logic ring_in,
  output logic ring_out,
  input  logic ring_return,
  output logic shift,
  output logic shift_data,
  output logic busy_late,
  output logic loaded,
  output logic ready
);

  logic armed;
  logic enable_sample;
  logic [SHIFT_DELAY-1:0] enable_delay;
  logic [SHIFT_DELAY-1:0] data_delay;
  logic reset_seen;
  logic reset_held;
  logic early_next;
  logic last_shift;
  logic [RING_COUNT_WIDTH-1:0] shift_count;
  logic loaded_next;
  logic part_load;

  // Pin registers and shift delay
  // After a ring reset ring_en counts only once it was sampled low.
  assign enable_sample = ring_en && armed;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      enable_delay <= '0;
    end else begin
      armed <= armed || !ring_en;
      enable_delay <= {enable_delay[SHIFT_DELAY-2:0], enable_sample};
    end
  end

  always_ff @(posedge ring_clk) begin
    data_delay <= {data_delay[SHIFT_DELAY-2:0], ring_in};
    ring_out <= ring_return;
  end

  assign shift = enable_delay[SHIFT_DELAY-1];
  assign shift_data = data_delay[SHIFT_DELAY-1];

  // Busy flags
  // The flags take the ring reset as data and have no reset of their own: the
  // early flag rises at the edge at which the reset acts and the late flag two
  // edges later, and after the reset the late flag again falls first.
  always_ff @(posedge ring_clk) begin
    reset_seen <= !rst_n;
    reset_held <= reset_seen;
    busy_late <= reset_held || |enable_delay[SHIFT_DELAY-1:1] || part_load;
  end

  assign early_next = !rst_n || enable_sample || |enable_delay || busy_late;

  // Shift count
  assign part_load = shift_count != '0;
  assign last_shift = shift_count == RING_COUNT_WIDTH'(RING_LENGTH - 1);
  assign loaded_next = shift ? last_shift : loaded;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      shift_count <= '0;
      loaded <= 1'b0;
    end else if (shift) begin
      shift_count <= last_shift ? '0 : shift_count + 1'b1;
      loaded <= last_shift;
    end
  end

  // Ready flag, registered with the early flag's own next value so that it
  // changes at the edge at which the early flag does
  always_ff @(posedge ring_clk) begin
    ready <= !early_next && loaded_next;
  end

endmodule
