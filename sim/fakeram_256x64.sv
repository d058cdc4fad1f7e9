// Simulation model of the 256 x 64 SRAM macro
//
// A write replaces the word; the kit's own model ORs it into the old word.
// Read data is registered: an access in cycle t shows the addressed word, as
// it was before any write of that cycle, at rd_out in cycle t + 1. With ce_in
// low rd_out keeps its value.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Known controls whenever the macro is enabled
  assert property (@(posedge clk) ce_in |-> !$isunknown({we_in, addr_in}));

endmodule
