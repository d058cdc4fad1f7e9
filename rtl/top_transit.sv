// Beam-sum register stage between a pin register and the tile cascade

module top_transit
  import cuanza_pkg::*;
#(
  parameter int                     CONTROL_WIDTH = 1,
  parameter logic [CONTROL_WIDTH-1:0] CONTROL_RESET = '0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [BSUM_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [BSUM_WIDTH-1:0]    data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= CONTROL_RESET;
    end else begin
      control_out <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
