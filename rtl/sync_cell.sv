// Flip-flop synchronizer

module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int k = 1; k < STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
