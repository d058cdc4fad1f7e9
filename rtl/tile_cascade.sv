// Beam-sum stage: partial sums and the two cascade registers
//
// In the cycle a word is at the input we add the selected taps of each slot
// pairwise, elements 0 and 1 and elements 2 and 3, into the partial sum
// register P, zero until the tile is ready, while register A takes the word.
// In the next cycle register B takes A plus both pair sums per 20-bit field and
// drives the output, two cycles after the input. Keeping two pair sums moves
// the last adder level out of the crossbar's cycle.

module tile_cascade
  import ttd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic ready,
  input  logic bsum_in_valid,
  input  logic bsum_in_odd,
  input  logic bsum_in_swap,
  input  logic [WORD_WIDTH-1:0] bsum_in_data,
  input  logic [SLOTS-1:0][ELEMENTS-1:0][2*TAP_WIDTH-1:0] selected,
  output logic bsum_out_valid,
  output logic bsum_out_odd,
  output logic bsum_out_swap,
  output logic [WORD_WIDTH-1:0] bsum_out_data
);

  logic valid_a;
  logic odd_a;
  logic swap_a;
  logic [WORD_WIDTH-1:0] data_a;
  logic [SLOTS-1:0][1:0][PAIR_WIDTH-1:0] partial_i;
  logic [SLOTS-1:0][1:0][PAIR_WIDTH-1:0] partial_q;

  // Pair sums
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar h = 0; h < 2; h++) begin : pair
      logic signed [PAIR_WIDTH-1:0] sum_i;
      logic signed [PAIR_WIDTH-1:0] sum_q;

      assign sum_i = PAIR_WIDTH'(signed'(selected[s][2*h][2*TAP_WIDTH-1:TAP_WIDTH]))
                   + PAIR_WIDTH'(signed'(selected[s][2*h+1][2*TAP_WIDTH-1:TAP_WIDTH]));
      assign sum_q = PAIR_WIDTH'(signed'(selected[s][2*h][TAP_WIDTH-1:0]))
                   + PAIR_WIDTH'(signed'(selected[s][2*h+1][TAP_WIDTH-1:0]));

      always_ff @(posedge clk) begin
        partial_i[s][h] <= ready ? sum_i : '0;
        partial_q[s][h] <= ready ? sum_q : '0;
      end
    end
  end

  // Register A
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      odd_a <= 1'b0;
      swap_a <= 1'b0;
    end else begin
      valid_a <= bsum_in_valid;
      odd_a <= bsum_in_odd;
      swap_a <= bsum_in_swap;
    end
  end

  always_ff @(posedge clk) begin
    data_a <= bsum_in_data;
  end

  // Register B
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bsum_out_valid <= 1'b0;
      bsum_out_odd <= 1'b0;
      bsum_out_swap <= 1'b0;
    end else begin
      bsum_out_valid <= valid_a;
      bsum_out_odd <= odd_a;
      bsum_out_swap <= swap_a;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot_add
    localparam int LOW = 2 * FIELD_WIDTH * s;

    always_ff @(posedge clk) begin
      bsum_out_data[LOW + FIELD_WIDTH +: FIELD_WIDTH] <= data_a[LOW + FIELD_WIDTH +: FIELD_WIDTH]
                                                       + FIELD_WIDTH'(signed'(partial_i[s][0]))
                                                       + FIELD_WIDTH'(signed'(partial_i[s][1]));
      bsum_out_data[LOW +: FIELD_WIDTH] <= data_a[LOW +: FIELD_WIDTH]
                                         + FIELD_WIDTH'(signed'(partial_q[s][0]))
                                         + FIELD_WIDTH'(signed'(partial_q[s][1]));
    end
  end

endmodule
