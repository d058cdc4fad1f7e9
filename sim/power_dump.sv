// Chip bench with the nets of the chip's own level dumped, for the power and
// drop check of the placed top
//
// The bench runs as it does alone. From +dump_from_ns on, every net of the
// design's own level (not the tiles' insides) goes into +dump_file as VCD;
// before that the dump is off, which keeps the file to the power window.

`timescale 1ns / 1ps

module power_dump;
  cuanza_ttd_tb bench ();

  initial begin
    string file;
    longint from_ns;
    if (!$value$plusargs("dump_file=%s", file))
      $fatal(1, "power dump: no +dump_file");
    if (!$value$plusargs("dump_from_ns=%d", from_ns))
      $fatal(1, "power dump: no +dump_from_ns");
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpoff;
    #(from_ns * 1.0ns);
    $dumpon;
    $display("POWER DUMP from %0d ns", from_ns);
  end
endmodule
