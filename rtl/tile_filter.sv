// Fractional-delay filter of one phase, two pipeline stages
//
// Stage one forms the products of y[n], y[n-1] and of y[n-2], y[n-3] as two
// registered sums. Stage two adds them with the rounding constant, shifts and
// saturates; its result is combinational and is registered by the caller. We
// drop the power of two common to the coefficients first, which shortens the
// registers and the shift without changing the result.

module tile_filter
  import ttd_pkg::*;
#(
  parameter int PHASE = 1
) (
  input  logic clk,
  input  logic [3:0][SAMPLE_WIDTH-1:0] samples,
  output logic [TAP_WIDTH-1:0] tap
);

  localparam int ZEROS = shared_zeros(PHASE);
  localparam int SHIFT = SCALE_SHIFT - ZEROS;
  localparam int HEAD_WIDTH = signed_width(product_bound(PHASE, 0, 1));
  localparam int TAIL_WIDTH = signed_width(product_bound(PHASE, 2, 3));
  localparam int TOTAL_WIDTH = signed_width(product_bound(PHASE, 0, 3) + (ROUNDING >> ZEROS));
  localparam int SCALED_WIDTH = TOTAL_WIDTH - SHIFT;

  localparam logic signed [SCALED_WIDTH-1:0] TAP_MAX = SCALED_WIDTH'((1 << (TAP_WIDTH - 1)) - 1);
  localparam logic signed [SCALED_WIDTH-1:0] TAP_MIN = SCALED_WIDTH'(-(1 << (TAP_WIDTH - 1)));

  logic signed [HEAD_WIDTH-1:0] head_sum;
  logic signed [TAIL_WIDTH-1:0] tail_sum;
  logic signed [HEAD_WIDTH-1:0] head;
  logic signed [TAIL_WIDTH-1:0] tail;
  logic signed [TOTAL_WIDTH-1:0] total;
  logic signed [SCALED_WIDTH-1:0] scaled;

  // Stage one
  assign head_sum = HEAD_WIDTH'(weigh(samples[0], reduced_coefficient(PHASE, 0))
                             + weigh(samples[1], reduced_coefficient(PHASE, 1)));
  assign tail_sum = TAIL_WIDTH'(weigh(samples[2], reduced_coefficient(PHASE, 2))
                             + weigh(samples[3], reduced_coefficient(PHASE, 3)));

  always_ff @(posedge clk) begin
    head <= head_sum;
    tail <= tail_sum;
  end

  // Stage two
  assign total = TOTAL_WIDTH'(head) + TOTAL_WIDTH'(tail) + TOTAL_WIDTH'(ROUNDING >> ZEROS);
  assign scaled = SCALED_WIDTH'(total >>> SHIFT);

  always_comb begin
    if (scaled > TAP_MAX) begin
      tap = TAP_MAX[TAP_WIDTH-1:0];
    end else if (scaled < TAP_MIN) begin
      tap = TAP_MIN[TAP_WIDTH-1:0];
    end else begin
      tap = scaled[TAP_WIDTH-1:0];
    end
  end

endmodule
