// Reset synchronizer and distribution tree of one clock domain
//
// The reset pin goes through a two-stage synchronizer and then three register
// stages, the root, one per column and one per tile, to every tile. The tile
// registers its reset once more inside, so the top's own consumers take one
// more local stage and the whole domain enters and leaves reset at the same
// edge. Local output i < LOCALS - 1 sits next to tile i, the last one at the
// centre.

module top_reset
  import cuanza_pkg::*;
#(
  parameter int LOCALS = 1
) (
  input  logic              clk,
  input  logic              reset_pin_n,
  output logic [TILES-1:0]  tile_rst_n,
  output logic [LOCALS-1:0] local_rst_n
);

  logic synced_n;
  logic root_n;
  logic [COLUMNS:0] column_n;
  logic centre_n;
  logic centre_local_n;

  sync_cell #(
    .STAGES (2)
  ) reset_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (synced_n)
  );

  // Tree stages
  always_ff @(posedge clk) begin
    root_n <= synced_n;
    column_n <= {(COLUMNS + 1){root_n}};
    centre_n <= column_n[COLUMNS];
  end

  for (genvar k = 0; k < TILES; k++) begin : tile_stage
    logic stage_n;

    always_ff @(posedge clk) begin
      stage_n <= column_n[tile_column(k)];
    end

    assign tile_rst_n[k] = stage_n;
  end

  // Local stage
  for (genvar i = 0; i < LOCALS - 1; i++) begin : tile_local
    logic stage_n;

    always_ff @(posedge clk) begin
      stage_n <= tile_rst_n[i];
    end

    assign local_rst_n[i] = stage_n;
  end

  always_ff @(posedge clk) begin
    centre_local_n <= centre_n;
  end

  assign local_rst_n[LOCALS-1] = centre_local_n;

endmodule
