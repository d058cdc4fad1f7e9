// Four-state check of ttd_tile: no control output unknown after each reset alone
`timescale 1ns / 1ps

module tile_reset_tb;
  import ttd_pkg::*;

  localparam int FEED_BITS = 2 * SAMPLE_WIDTH * ELEMENTS;

  // The ring clock keeps its nominal period, offset from the core clock by a
  // phase that is no multiple of the core period
  localparam real RING_PHASE = 7.37;

  // Ring edge at which the ring reset pin goes low, after the core reset
  localparam int RING_RESET_AT = 3;

  // Length of the checks
  localparam int CORE_CHECK_CYCLES = 200;
  localparam int RING_GAP_CYCLES = 8;
  localparam int RING_IDLE_CYCLES = 20;
  localparam real WATCHDOG_NS = 50.0e3;

  // Known values held on the data inputs
  localparam logic [WORD_WIDTH-1:0] BSUM_WORD = {(WORD_WIDTH / 32){32'h3c5a_96e1}};
  localparam logic [FEED_BITS-1:0] FEED_WORD = 64'h7f80_1e62_c3a5_0911;
  localparam logic [FEED_BITS-1:0] FT_FEED_WORD = 64'h0123_4567_89ab_cdef;

  // Pins
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic bsum_in_valid = 1'bx;
  logic bsum_in_odd = 1'bx;
  logic bsum_in_swap = 1'bx;
  logic [WORD_WIDTH-1:0] bsum_in_data = BSUM_WORD;
  logic bsum_out_valid;
  logic bsum_out_odd;
  logic bsum_out_swap;
  logic [WORD_WIDTH-1:0] bsum_out_data;
  logic feed_valid = 1'bx;
  logic [FEED_BITS-1:0] feed_data = FEED_WORD;
  logic ft_feed_in_valid = 1'b1;
  logic [FEED_BITS-1:0] ft_feed_in_data = FT_FEED_WORD;
  logic ft_feed_out_valid;
  logic [FEED_BITS-1:0] ft_feed_out_data;
  logic ring_en = 1'b0;
  logic ring_busy = 1'b1;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ft_ring_en_in = 1'b0;
  logic ft_ring_busy_in = 1'b1;
  logic ft_ring_in_in = 1'b1;
  logic ft_ring_en_out;
  logic ft_ring_busy_out;
  logic ft_ring_in_out;
  logic ft_ring_out_in = 1'b0;
  logic ft_ring_out_out;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  ttd_tile dut (
    .clk_core          (clk_core),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .bsum_in_valid     (bsum_in_valid),
    .bsum_in_odd       (bsum_in_odd),
    .bsum_in_swap      (bsum_in_swap),
    .bsum_in_data      (bsum_in_data),
    .bsum_out_valid    (bsum_out_valid),
    .bsum_out_odd      (bsum_out_odd),
    .bsum_out_swap     (bsum_out_swap),
    .bsum_out_data     (bsum_out_data),
    .feed_valid        (feed_valid),
    .feed_data         (feed_data),
    .ft_feed_in_valid  (ft_feed_in_valid),
    .ft_feed_in_data   (ft_feed_in_data),
    .ft_feed_out_valid (ft_feed_out_valid),
    .ft_feed_out_data  (ft_feed_out_data),
    .ring_en           (ring_en),
    .ring_busy         (ring_busy),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .ft_ring_en_in     (ft_ring_en_in),
    .ft_ring_busy_in   (ft_ring_busy_in),
    .ft_ring_in_in     (ft_ring_in_in),
    .ft_ring_en_out    (ft_ring_en_out),
    .ft_ring_busy_out  (ft_ring_busy_out),
    .ft_ring_in_out    (ft_ring_in_out),
    .ft_ring_out_in    (ft_ring_out_in),
    .ft_ring_out_out   (ft_ring_out_out),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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

  // Ring reset, then two loads of the segment: ring_en high at edges
  // load_start[n] to load_end[n]
  longint ring_reset_low;
  longint ring_reset_high;
  longint ring_reset_acts;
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

  function automatic string control_unknown();
    if ($isunknown(bsum_out_valid)) return $sformatf("bsum_out_valid=%b", bsum_out_valid);
    if ($isunknown(bsum_out_odd)) return $sformatf("bsum_out_odd=%b", bsum_out_odd);
    if ($isunknown(bsum_out_swap)) return $sformatf("bsum_out_swap=%b", bsum_out_swap);
    if ($isunknown(ft_feed_out_valid)) return $sformatf("ft_feed_out_valid=%b", ft_feed_out_valid);
    if ($isunknown(ft_feed_out_data)) return $sformatf("ft_feed_out_data=%h", ft_feed_out_data);
    if ($isunknown(ft_ring_en_out)) return $sformatf("ft_ring_en_out=%b", ft_ring_en_out);
    if ($isunknown(ft_ring_busy_out)) return $sformatf("ft_ring_busy_out=%b", ft_ring_busy_out);
    if ($isunknown(ft_ring_in_out)) return $sformatf("ft_ring_in_out=%b", ft_ring_in_out);
    if ($isunknown(ft_ring_out_out)) return $sformatf("ft_ring_out_out=%b", ft_ring_out_out);
    return "";
  endfunction

  function automatic bit in_load(longint ring_at);
    return ring_at >= load_start[0] && ring_at <= load_end[0] || ring_at >= load_start[1] && ring_at <= load_end[1];
  endfunction

  // Core domain: check the outputs of the last edge, then drive the next.
  // Words alternate from an even one, with a feed sample on every odd word.
  always @(negedge clk_core) begin
    string unknown;
    longint next;

    if (!done) begin
      unknown = control_unknown();
      if (core_edge < reset_acts) begin
        if (unknown != "")
          core_unknown_before++;
      end else begin
        if (unknown != "")
          report(unknown, "clk_core", core_edge, reset_acts);
        if (core_edge <= first_accepted && bsum_out_valid !== 1'b0)
          report("bsum_out_valid high before the first accepted word left", "clk_core", core_edge, reset_acts);
        control_cycles++;
      end

      // The word now at the output entered at the edge before the last one
      if (core_edge - 1 >= first_accepted) begin
        if ($isunknown(bsum_out_data))
          report("bsum_out_data unknown", "clk_core", core_edge, reset_acts);
        data_words++;
        if (bsum_out_valid)
          valid_words++;
      end

      next = core_edge + 1;
      rst_n = next >= reset_high;
      if (next >= first_accepted) begin
        bsum_in_valid = 1'b1;
        bsum_in_odd = (next - first_accepted) % 2 == 1;
        bsum_in_swap = 1'b0;
        feed_valid = bsum_in_odd;
      end
    end
  end

  // Ring domain, as the top drives it: ring_en known from the edge at which
  // the reset acts, the late flag two edges later; the flag falls two edges
  // after the reset, rises two edges before each load and falls one after it
  always @(negedge ring_clk) begin
    longint next;

    if (ring_run && !done) begin
      if (ring_edge < ring_known_from) begin
        if (ring_edge < ring_reset_acts && $isunknown(ring_out))
          ring_unknown_before++;

        // The status positions 1 and 0 reach ring_out at the end of the
        // first load, with the status taken after the reset
        if (ring_edge >= load_end[0] - 2) begin
          if ($isunknown(ring_out))
            report($sformatf("ring_out=%b at status position %0d in the first load", ring_out, load_end[0] - 1 - ring_edge),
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
      if (next >= ring_reset_acts)
        ring_en = in_load(next);
      if (next >= ring_reset_acts + 2)
        ring_busy = next < ring_reset_high + 2 || in_load(next + 2) || in_load(next - 1);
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

    // The tile registers each reset once: low at edge E, it acts at E + 1
    reset_high = reset_edges;
    reset_acts = 1;
    first_accepted = reset_high + 1;
    core_end = reset_high + CORE_CHECK_CYCLES;

    // The ring controls start unknown, as the top's registers that drive
    // them do; the ring data input is known throughout
    if (ring_run) begin
      ring_en = 1'bx;
      ring_busy = 1'bx;
    end

    // Two loads, so that the second shifts the first out with the status
    // bits taken in between
    ring_reset_low = RING_RESET_AT;
    ring_reset_high = ring_reset_low + reset_edges;
    ring_reset_acts = ring_reset_low + 1;
    load_start[0] = ring_reset_high + 6;
    load_end[0] = load_start[0] + SEGMENT_LENGTH - 1;
    load_start[1] = load_end[0] + RING_GAP_CYCLES;
    load_end[1] = load_start[1] + SEGMENT_LENGTH - 1;
    ring_known_from = load_end[0];
    ring_end = load_end[1] + RING_IDLE_CYCLES;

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
      $fatal(1, "BENCH FAIL %s reset: outputs known before the core reset acted, the registers did not start unknown",
             reset_name);
    if (ring_run && ring_unknown_before == 0)
      $fatal(1, "BENCH FAIL ring reset: ring_out known before the ring reset acted, the registers did not start unknown");

    $display("core reset from power-up: rst_n low at edges 0 to %0d, acting at edge %0d", reset_high - 1, reset_acts);
    $display("  core outputs unknown before it in %0d cycles", core_unknown_before);
    $display("  bsum_out_valid, bsum_out_odd, bsum_out_swap and the feedthroughs known in %0d cycles, edges %0d to %0d",
             control_cycles, reset_acts, core_edge);
    $display("  bsum_out_valid low from edge %0d to edge %0d", reset_acts, first_accepted);
    $display("  bsum_out_data known in %0d words since the first accepted one (edge %0d), %0d of them valid",
             data_words, first_accepted, valid_words);
    if (ring_run) begin
      $display("ring reset alone: ring_rst_n low at ring edges %0d to %0d, acting at ring edge %0d",
               ring_reset_low, ring_reset_high - 1, ring_reset_acts);
      $display("  ring_out unknown before it in %0d ring cycles", ring_unknown_before);
      $display("  ring_out known at the %0d status positions in the first load", status_bits);
      $display("  ring_out known in %0d ring cycles, from the last shift of a %0d-bit load (edge %0d) through a second load to edge %0d",
               ring_cycles, SEGMENT_LENGTH, ring_known_from, ring_end);
    end else begin
      $display("ring domain never reset: ring_out not checked");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
