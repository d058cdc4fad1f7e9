// Four-state check of cuanza_ttd: no control output unknown after each reset alone
`timescale 1ns / 1ps

module top_reset_tb;
  import cuanza_pkg::*;

  // The ring clock keeps its nominal period, offset from the core clock by a
  // phase that is no multiple of the core period
  localparam real RING_PHASE = 7.37;

  // Ring edge at which the ring reset pin goes low, after the core reset
  localparam int RING_RESET_AT = 3;

  // Pipeline of each reset from the pin, and the beam-sum latency
  localparam int RESET_DELAY = 6;
  localparam int BSUM_LATENCY = 20;

  // Length of the checks after the reset ends
  localparam int CORE_CHECK_CYCLES = 600;
  localparam int ARM_CYCLES = 3;
  localparam int RING_GAP_CYCLES = 12;
  localparam int RING_IDLE_CYCLES = 20;
  localparam real WATCHDOG_NS = 300.0e3;

  // Known values held on the data inputs
  localparam logic [ELEM_WIDTH-1:0] ELEM_WORD = {(ELEM_WIDTH / 32){32'h1d7f_e380}};
  localparam logic [BSUM_WIDTH-1:0] BSUM_WORD = {(BSUM_WIDTH / 32){32'h3c5a_96e1}};

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic beam_switch = 1'bx;
  logic elem_valid = 1'bx;
  logic [ELEM_WIDTH-1:0] elem_data = ELEM_WORD;
  logic bsum_in_valid = 1'bx;
  logic [BSUM_WIDTH-1:0] bsum_in_data = BSUM_WORD;
  logic bsum_out_valid;
  logic [BSUM_WIDTH-1:0] bsum_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  cuanza_ttd dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .beam_switch    (beam_switch),
    .elem_valid     (elem_valid),
    .elem_data      (elem_data),
    .bsum_in_valid  (bsum_in_valid),
    .bsum_in_data   (bsum_in_data),
    .bsum_out_valid (bsum_out_valid),
    .bsum_out_data  (bsum_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_en        (ring_en),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string reset_name = "core";
  bit ring_run;
  int reset_edges = 2;
  real core_period = 1.0;
  real ring_period = 20.0;

  // Edge numbers: the last rising edge seen, -1 before the first
  longint core_edge = -1;
  longint ring_edge = -1;

  // Core reset from power-up: rst_n low at edges 0 to reset_high - 1
  longint reset_high;
  longint reset_acts;
  longint first_accepted;
  longint core_end;

  // Ring reset, then two whole loads: ring_en high at edges load_start[n]
  // to load_end[n]
  longint ring_reset_low;
  longint ring_reset_high;
  longint ring_reset_acts;
  longint ring_first_accepted;
  longint load_start[2];
  longint load_end[2];
  longint ring_known_from;
  longint ring_end;

  // Counts for the summary
  longint core_unknown_before = 0;
  longint ring_unknown_before = 0;
  longint control_cycles = 0;
  longint data_words = 0;
  longint valid_words = 0;
  longint first_valid_edge = -1;
  longint ring_cycles = 0;
  longint status_bits = 0;
  bit done = 1'b0;

  // Clocks
  initial begin
    forever begin
      #(core_period / 2) clk_core = 1'b1;
      #(core_period / 2) clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(ring_period / 2) ring_clk = 1'b1;
      #(ring_period / 2) ring_clk = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // Failure report: the first one ends the run
  task automatic report(string what, string clock, longint at_edge, longint acted);
    $display("BENCH FAIL %s reset: %s after %s edge %0d (%0.3f ns), %0d edges after the %s reset acted", reset_name,
             what, clock, at_edge, $realtime, at_edge - acted, clock == "ring_clk" ? "ring" : "core");
    $error("%s after %s edge %0d", what, clock, at_edge);
    $finish;
  endtask

  // Top status positions and the two of each tile segment
  function automatic bit read_only(longint q);
    return q < STATUS_BITS || q >= TOP_SEGMENT_LENGTH && (q - TOP_SEGMENT_LENGTH) % TILE_SEGMENT_LENGTH < 2;
  endfunction

  // Core domain: check the outputs of the last edge, then drive the next
  always @(negedge clk_core) begin
    longint next;

    if (!done) begin
      if (core_edge < reset_acts) begin
        if ($isunknown(bsum_out_valid))
          core_unknown_before++;
      end else begin
        if ($isunknown(bsum_out_valid))
          report($sformatf("bsum_out_valid=%b", bsum_out_valid), "clk_core", core_edge, reset_acts);
        if (core_edge < first_accepted + BSUM_LATENCY - 1 && bsum_out_valid !== 1'b0)
          report("bsum_out_valid high for a word from before the first accepted cycle", "clk_core", core_edge,
                 reset_acts);
        if (bsum_out_valid && first_valid_edge < 0)
          first_valid_edge = core_edge;
        control_cycles++;
      end

      // The word now at the output entered BSUM_LATENCY - 1 edges before the last one
      if (core_edge - (BSUM_LATENCY - 1) >= first_accepted) begin
        if ($isunknown(bsum_out_data))
          report("bsum_out_data unknown", "clk_core", core_edge, reset_acts);
        data_words++;
        if (bsum_out_valid)
          valid_words++;
      end

      // Streams from the first accepted cycle, which is the lock cycle
      next = core_edge + 1;
      rst_n = next >= reset_high;
      if (next >= first_accepted) begin
        beam_switch = 1'b0;
        bsum_in_valid = 1'b1;
        elem_valid = (next - first_accepted) % 2 == 0;
      end
    end
  end

  // Ring domain
  always @(negedge ring_clk) begin
    longint next;
    longint position;

    if (ring_run && !done) begin
      if (ring_edge < ring_known_from) begin
        if (ring_edge < ring_reset_acts && $isunknown(ring_out))
          ring_unknown_before++;

        // In the first load ring_out shows the old contents from position
        // L - 1 down, and the read-only ones hold the status taken after
        // the reset
        position = RING_LENGTH - 1 - (ring_edge - load_start[0] - SHIFT_DELAY);
        if (position >= 0 && position < RING_LENGTH && read_only(position)) begin
          if ($isunknown(ring_out))
            report($sformatf("ring_out=%b at read-only position %0d in the first load", ring_out, position),
                   "ring_clk", ring_edge, ring_reset_acts);
          status_bits++;
        end
      end else begin
        if ($isunknown(ring_out))
          report($sformatf("ring_out=%b", ring_out), "ring_clk", ring_edge, ring_reset_acts);
        ring_cycles++;
      end

      next = ring_edge + 1;
      ring_rst_n = !(next >= ring_reset_low && next < ring_reset_high);
      if (next >= ring_first_accepted)
        ring_en = next >= load_start[0] && next <= load_end[0] || next >= load_start[1] && next <= load_end[1];
      ring_in = next % 3 != 1;
    end
  end

  initial begin
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    if (reset_name != "core" && reset_name != "ring")
      $fatal(1, "BENCH FAIL: +reset=%s, expected core or ring", reset_name);
    ring_run = reset_name == "ring";

    // Low at edge E, a reset acts at E + 6; high at edge E, the first
    // accepted cycle ends at E + 6. The control pins of a domain are unknown
    // up to its first accepted cycle, since the chip takes no input before
    // it; data pins are known throughout.
    reset_high = reset_edges;
    reset_acts = RESET_DELAY;
    first_accepted = reset_high + RESET_DELAY;
    core_end = reset_high + CORE_CHECK_CYCLES;
    if (ring_run)
      ring_en = 1'bx;

    // ring_en must be seen low before a load counts. The second load shifts
    // the first out, with the status bits taken in between.
    ring_reset_low = RING_RESET_AT;
    ring_reset_high = ring_reset_low + reset_edges;
    ring_reset_acts = ring_reset_low + RESET_DELAY;
    ring_first_accepted = ring_reset_high + RESET_DELAY;
    load_start[0] = ring_first_accepted + ARM_CYCLES;
    load_end[0] = load_start[0] + RING_LENGTH - 1;
    load_start[1] = load_end[0] + RING_GAP_CYCLES;
    load_end[1] = load_start[1] + RING_LENGTH - 1;
    ring_known_from = load_end[0] + SHIFT_DELAY + 1;
    ring_end = load_end[1] + SHIFT_DELAY + RING_IDLE_CYCLES;

    fork
      begin
        if (ring_run)
          wait (ring_edge == ring_end);
        else
          wait (core_edge == core_end);
        #(core_period / 4) done = 1'b1;
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL %s reset: watchdog at %0.1f us", reset_name, $realtime / 1000.0);
        $fatal(1, "watchdog");
      end
    join_any
    disable fork;

    if (core_unknown_before == 0)
      $fatal(1, "BENCH FAIL %s reset: bsum_out_valid known before the core reset acted, the registers did not start unknown",
             reset_name);
    if (valid_words == 0)
      $fatal(1, "BENCH FAIL %s reset: no valid word left the chip after the core reset", reset_name);
    if (ring_run && ring_unknown_before == 0)
      $fatal(1, "BENCH FAIL ring reset: ring_out known before the ring reset acted, the registers did not start unknown");

    $display("core reset from power-up: rst_n low at edges 0 to %0d, acting at edge %0d", reset_high - 1, reset_acts);
    $display("  bsum_out_valid unknown before it in %0d cycles", core_unknown_before);
    $display("  bsum_out_valid known in %0d cycles, edges %0d to %0d", control_cycles, reset_acts, core_edge);
    $display("  bsum_out_valid low from edge %0d, first high after edge %0d for the word of edge %0d",
             reset_acts, first_valid_edge, first_accepted);
    $display("  bsum_out_data known in %0d words since the first accepted one, %0d of them valid",
             data_words, valid_words);
    if (ring_run) begin
      $display("ring reset alone: ring_rst_n low at ring edges %0d to %0d, acting at ring edge %0d",
               ring_reset_low, ring_reset_high - 1, ring_reset_acts);
      $display("  ring_out unknown before it in %0d ring cycles", ring_unknown_before);
      $display("  ring_out known at the %0d read-only positions in the first load", status_bits);
      $display("  ring_out known in %0d ring cycles, from the end of a %0d-bit load (edge %0d) through a second load to edge %0d",
               ring_cycles, RING_LENGTH, ring_known_from, ring_end);
    end else begin
      $display("ring domain never reset: ring_out not checked");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
