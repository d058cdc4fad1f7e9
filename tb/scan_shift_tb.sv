// Scan shift through every chain of the routed tile (CHIP = 0) or chip (CHIP = 1)
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter bit CHIP = 1'b0
);

  localparam int CHAINS = CHIP ? 10 : 5;

  // Shortest run of matching bits that counts as a measured length
  localparam int MATCH_BITS = 64;

  // Chains from the netlist trace: +length_K (-1 for a chain the trace could
  // not follow), +invert_K and +clock_K (0 clk_core, 1 ring_clk)
  int lengths[CHAINS];
  bit inverted[CHAINS];
  bit ring_chain[CHAINS];
  int margin = 200;
  int seed = 1;
  int shifts;
  real period_ns = 10.0;
  real ring_phase_ns = 3.7;

  // Pins
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs low and resets asserted throughout
  if (CHIP) begin : chip
    cuanza_ttd dut (
      .beam_switch(1'b0), .bsum_in_valid(1'b0), .bsum_out_valid(), .clk_core, .elem_valid(1'b0),
      .ring_clk, .ring_en(1'b0), .ring_in(1'b0), .ring_out(), .ring_rst_n, .rst_n, .scan_en,
      .bsum_in_data('0), .bsum_out_data(), .elem_data('0), .scan_in, .scan_out
    );
  end else begin : tile
    ttd_tile dut (
      .bsum_in_odd(1'b0), .bsum_in_swap(1'b0), .bsum_in_valid(1'b0), .bsum_out_odd(), .bsum_out_swap(),
      .bsum_out_valid(), .clk_core, .feed_valid(1'b0), .ft_feed_in_valid(1'b0), .ft_feed_out_valid(),
      .ft_ring_busy_in(1'b0), .ft_ring_busy_out(), .ft_ring_en_in(1'b0), .ft_ring_en_out(),
      .ft_ring_in_in(1'b0), .ft_ring_in_out(), .ft_ring_out_in(1'b0), .ft_ring_out_out(),
      .ring_busy(1'b0), .ring_clk, .ring_en(1'b0), .ring_in(1'b0), .ring_out(), .ring_rst_n, .rst_n,
      .scan_en, .bsum_in_data('0), .bsum_out_data(), .feed_data('0), .ft_feed_in_data('0),
      .ft_feed_out_data(), .scan_in, .scan_out
    );
  end

  // Pattern and what came out after each shift, per chain
  bit pattern[CHAINS][];
  logic captured[CHAINS][];
  bit [CHAINS-1:0] done = '0;

  // Settings
  initial begin
    bit [31:0] state;
    string name;
    int traced_chains;
    automatic int longest = 0;

    if (!$value$plusargs("chains=%d", traced_chains) || traced_chains != CHAINS) begin
      $fatal(1, "BENCH FAIL: +chains from the netlist trace is not %0d", CHAINS);
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    for (int k = 0; k < CHAINS; k++) begin
      $sformat(name, "length_%0d=%%d", k);
      if (!$value$plusargs(name, lengths[k])) begin
        $fatal(1, "BENCH FAIL: no +length_%0d from the netlist trace", k);
      end
      $sformat(name, "invert_%0d=%%d", k);
      if (!$value$plusargs(name, inverted[k])) begin
        $fatal(1, "BENCH FAIL: no +invert_%0d from the netlist trace", k);
      end
      $sformat(name, "clock_%0d=%%d", k);
      if (!$value$plusargs(name, ring_chain[k])) begin
        $fatal(1, "BENCH FAIL: no +clock_%0d from the netlist trace", k);
      end
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
    if (longest == 0) begin
      $fatal(1, "BENCH FAIL: the trace found no chain");
    end
    shifts = longest + margin;

    // Each chain its own stream from one seed (xorshift32)
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (k + 1);
      pattern[k] = new[shifts];
      captured[k] = new[shifts];
      for (int n = 0; n < shifts; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[31];
      end
    end
  end

  // Clocks: both at the tester's shift rate, ring_clk at a phase of its own.
  // scan_en rises while both are low, so the clock gates' latches open on it
  // before the first edge.
  initial begin
    #1 scan_en = 1'b1;
    #(period_ns);
    fork
      forever begin
        clk_core = 1'b1;
        #(period_ns / 2) clk_core = 1'b0;
        #(period_ns / 2);
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(period_ns / 2) ring_clk = 1'b0;
          #(period_ns / 2);
        end
      end
    join
  end

  // Shift: the first bit waits at scan_in before the first edge; after each
  // rising edge n, scan_out is sampled at the falling edge and bit n + 1
  // applied.
  for (genvar k = 0; k < CHAINS; k++) begin : shift
    initial begin
      #0.5 scan_in[k] = pattern[k][0];
      for (int n = 0; n < shifts; n++) begin
        if (ring_chain[k]) begin
          @(negedge ring_clk);
        end else begin
          @(negedge clk_core);
        end
        captured[k][n] = scan_out[k];
        if (n + 1 < shifts) begin
          scan_in[k] = pattern[k][n + 1];
        end
      end
      done[k] = 1'b1;
    end
  end

  // Length seen in simulation: the first delay at which the output follows
  // the pattern, either way up, to the last shift. A chain of L flops shows
  // after edge n the bit applied before edge n - L + 1.
  function automatic void measure(int k, output int length, output bit flipped);
    length = -1;
    flipped = 1'b0;
    for (int delay = 1; delay <= shifts - MATCH_BITS; delay++) begin
      automatic bit matched = 1'b1;
      automatic logic first = captured[k][delay - 1];
      if ($isunknown(first)) begin
        continue;
      end
      for (int n = delay - 1; n < shifts; n++) begin
        if (captured[k][n] !== (pattern[k][n - delay + 1] ^ (first ^ pattern[k][0]))) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        length = delay;
        flipped = first ^ pattern[k][0];
        return;
      end
    end
  endfunction

  // Checks, one line a chain
  initial begin
    automatic int failed = 0;
    wait (done == '1);
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      bit flipped;
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic int unknown = 0;
      automatic int first_bad = -1;
      automatic int first_known = -1;
      string verdict;
      automatic string clock = ring_chain[k] ? "ring_clk" : "clk_core";

      measure(k, length, flipped);
      for (int n = 0; n < shifts && first_known < 0; n++) begin
        if (!$isunknown(captured[k][n])) begin
          first_known = n;
        end
      end
      if (lengths[k] > 0) begin
        for (int n = lengths[k] - 1; n < shifts; n++) begin
          automatic logic want = pattern[k][n - lengths[k] + 1] ^ inverted[k];
          compared++;
          if ($isunknown(captured[k][n])) begin
            unknown++;
          end else if (captured[k][n] !== want) begin
            mismatches++;
          end
          if (captured[k][n] !== want && first_bad < 0) begin
            first_bad = n;
          end
        end
      end

      if (lengths[k] <= 0) begin
        verdict = "FAIL (no traced path)";
      end else if (mismatches || unknown) begin
        verdict = $sformatf("FAIL (first bad bit after shift %0d)", first_bad);
      end else if (length != lengths[k] || flipped != inverted[k]) begin
        verdict = "FAIL (measured length differs)";
      end else begin
        verdict = "pass";
      end
      if (verdict != "pass") begin
        failed++;
      end
      $display("chain %0d %s: traced %0d flops%s, measured %0d%s, known from shift %0d, %0d bits compared, %0d wrong, %0d unknown: %s",
               k, clock, lengths[k], inverted[k] ? " inverted" : "", length,
               length > 0 && flipped ? " inverted" : "", first_known, compared, mismatches, unknown, verdict);
    end

    $display("scan shift: %0d shifts, seed %0d, %0d of %0d chains failed", shifts, seed, failed, CHAINS);
    if (failed) begin
      $display("BENCH FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Chip level
module chip_scan_shift_tb;
  scan_shift_tb #(.CHIP(1'b1)) bench ();
endmodule
