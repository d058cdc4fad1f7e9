// Beam-sum stage: partial sums and the two cascade registers
//
// In the cycle a word is at the input we reduce the four selected taps of each
// slot and half (I, Q) with two levels of full adders to a sum word and a carry
// word, which the partial sum register P takes, zero until the tile is ready,
// while register A takes the word. In the next cycle register B takes A plus
// both words per 20-bit field and drives the output, two cycles after the
// input. Leaving every carry chain to register B keeps the crossbar's cycle short.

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

  localparam int TREE_WIDTH = TAP_WIDTH + 2;

  logic valid_a;
  logic odd_a;
  logic swap_a;
  logic [WORD_WIDTH-1:0] data_a;
  logic [SLOTS-1:0][1:0][PAIR_WIDTH-1:0] partial_sum;
  logic [SLOTS-1:0][1:0][PAIR_WIDTH-1:0] partial_carry;

  // Partial sums in carry-save form, half 0 is Q and half 1 is I
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar h = 0; h < 2; h++) begin : half
      logic [ELEMENTS-1:0][TREE_WIDTH-1:0] taps;
      logic [TREE_WIDTH-1:0] sum_first;
      logic [TREE_WIDTH-1:0] carry_first;
      logic [TREE_WIDTH-1:0] sum_second;
      logic [TREE_WIDTH-1:0] carry_second;

      for (genvar e = 0; e < ELEMENTS; e++) begin : element
        assign taps[e] = TREE_WIDTH'(signed'(selected[s][e][TAP_WIDTH*h +: TAP_WIDTH]));
      end

      // Elements 0 to 2, then element 3
      assign sum_first = taps[0] ^ taps[1] ^ taps[2];
      assign carry_first = ((taps[0] & taps[1]) | (taps[0] & taps[2]) | (taps[1] & taps[2])) << 1;
      assign sum_second = sum_first ^ carry_first ^ taps[3];
      assign carry_second = ((sum_first & carry_first) | (sum_first & taps[3]) | (carry_first & taps[3])) << 1;

      // The upper bits of the sum word from bit 10 and of the carry word from
      // bit 11 repeat the sign, so we keep eleven bits of each and extend them
      // again in register B.
      always_ff @(posedge clk) begin
        partial_sum[s][h] <= ready ? sum_second[PAIR_WIDTH-1:0] : '0;
        partial_carry[s][h] <= ready ? carry_second[PAIR_WIDTH:1] : '0;
      end
    end
  end

  // Register A
  // A reset leaves odd words behind it, as the top marks every word before
  // the lock odd, so the first feed samples after a reset meet odd words.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      odd_a <= 1'b1;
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
      bsum_out_odd <= 1'b1;
      bsum_out_swap <= 1'b0;
    end else begin
      bsum_out_valid <= valid_a;
      bsum_out_odd <= odd_a;
      bsum_out_swap <= swap_a;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot_add
    for (genvar h = 0; h < 2; h++) begin : half
      localparam int LOW = FIELD_WIDTH * (2 * s + h);

      always_ff @(posedge clk) begin
        bsum_out_data[LOW +: FIELD_WIDTH] <= data_a[LOW +: FIELD_WIDTH]
                                           + FIELD_WIDTH'(signed'(partial_sum[s][h]))
                                           + (FIELD_WIDTH'(signed'(partial_carry[s][h])) << 1);
      end
    end
  end

endmodule
