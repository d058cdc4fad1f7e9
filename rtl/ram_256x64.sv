// Single-port 256 x 64 SRAM

module ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro stays off while the chains shift, since its controls then
  // come from whatever passes through the scan flops
  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable && !scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
