// Core pin registers and the sample phase lock
//
// Every core data pin has its register here, and we judge each word in the
// cycle after its pin cycle. The first word with elem_valid or bsum_in_valid
// locks the phase as even; from then on the words alternate even and odd
// until the next core reset, and elem_valid on an odd word only flips the
// phase error toggle.

module top_pins
  import cuanza_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beam_switch,
  input  logic                  elem_valid,
  input  logic [ELEM_WIDTH-1:0] elem_data,
  input  logic                  bsum_in_valid,
  input  logic [BSUM_WIDTH-1:0] bsum_in_data,
  output logic                  bsum_out_valid,
  output logic [BSUM_WIDTH-1:0] bsum_out_data,
  input  logic                  out_valid,
  input  logic [BSUM_WIDTH-1:0] out_data,
  output logic                  sample_slot,
  output logic                  sample_present,
  output logic [ELEM_WIDTH-1:0] sample_data,
  output logic                  word_valid,
  output logic                  word_odd,
  output logic                  cascade_odd,
  output logic [BSUM_WIDTH-1:0] word_data,
  output logic                  in_phase,
  output logic                  request,
  output logic                  phase_error_toggle
);

  logic elem_valid_q;
  logic bsum_in_valid_q;
  logic beam_switch_q;
  logic beam_switch_last;
  logic running;
  logic locked;
  logic phase_odd;
  logic lock_now;

  // Pin registers
  always_ff @(posedge clk) begin
    sample_data <= elem_data;
    word_data <= bsum_in_data;
    beam_switch_q <= beam_switch;
    beam_switch_last <= beam_switch_q;
    bsum_out_data <= out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid_q <= 1'b0;
      bsum_in_valid_q <= 1'b0;
      bsum_out_valid <= 1'b0;
    end else begin
      elem_valid_q <= elem_valid;
      bsum_in_valid_q <= bsum_in_valid;
      bsum_out_valid <= out_valid;
    end
  end

  // Phase lock
  assign lock_now = !locked && (elem_valid_q || bsum_in_valid_q);
  assign in_phase = locked || lock_now;
  assign word_odd = locked && phase_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      phase_odd <= 1'b0;
    end else begin
      locked <= in_phase;
      phase_odd <= in_phase && !word_odd;
    end
  end

  // Word qualification
  assign sample_slot = in_phase && !word_odd;
  assign sample_present = elem_valid_q;
  assign word_valid = bsum_in_valid_q && in_phase;

  // The first feed samples reach tiles 3 to 7 while words from before the
  // lock are still at their inputs, and a tile takes a feed sample into its
  // window only with an odd word. We therefore mark every word before the
  // lock odd. The extra window loads this gives repeat only samples that the
  // coarse delay still zeroes.
  assign cascade_odd = !in_phase || word_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_error_toggle <= 1'b0;
    end else if (word_odd && elem_valid_q) begin
      phase_error_toggle <= !phase_error_toggle;
    end
  end

  // Beam-switch request
  // The valid pins are reset, but beam_switch is not: running keeps a request
  // out until the first pin cycle that the chip accepts after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign request = running && beam_switch_q && !beam_switch_last;

endmodule
