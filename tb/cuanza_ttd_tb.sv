// Self-checking testbench of cuanza_ttd against the chip reference model
`timescale 1ns / 1ps

module cuanza_ttd_tb;
  import reference_pkg::*;
  import chip_reference_pkg::*;

  // The ring period is 0.32% off 20 ns, so that the two clocks drift against
  // each other. In the middle of a burst only the shift register moves, so we
  // run the ring clock faster there to keep the runs short; the first and last
  // SLOW_BITS bits of every burst and all idle cycles keep the nominal period.
  // With +ring_period_ns=P every ring cycle takes P instead, for power.
  localparam real RING_PERIOD = 20.064;
  localparam real FAST_RING_PERIOD = 1.0;
  localparam real RING_PHASE = 0.37;
  localparam int SLOW_BITS = 12;

  localparam int MAX_BRANCHES = 16;
  localparam int MAX_REPORTS = 10;
  localparam int HISTORY = 4096;
  localparam real WATCHDOG_NS = 200.0e3;
  localparam int ELEM_LATENCY_LIMIT = 24;
  localparam real POWER_WINDOW_NS = 12000.0;

  // Requests around the fall of the early flag, and the ring period inside those loads
  localparam int FLAG_OFFSET = 50;
  localparam real FLAG_FAST_RING_PERIOD = 0.05;

  // Cycles without stream words after a core reset ends, except where a run
  // locks on purpose in the first accepted cycle
  localparam int LOCK_GAP = 2 * TILES;

  // Traffic kinds
  localparam int ELEM_RANDOM = 0;
  localparam int ELEM_ZERO = 1;
  localparam int ELEM_FULL_SCALE = 2;
  localparam int ELEM_NONZERO = 3;
  localparam int BSUM_RANDOM = 0;
  localparam int BSUM_ZERO = 1;
  localparam int BSUM_WRAP = 2;

  // Decisions a run expects
  localparam int REFUSE = 0;
  localparam int ACCEPT = 1;

  // One ring_clk cycle of the ring inputs
  typedef struct packed {
    bit reset;
    bit fast;
    bit en;
    bit data;
  } ring_entry_t;

  // ----------------------------------------------------------------------
  // Stimulus

  class chip_stimulus;
    int delay[ELEMENTS];
    int tap[TILES][TILE_ELEMENTS][BEAMS];

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    // A tap index; past_end_percent of them past the window where the index width leaves room
    function int pick_tap(int past_end_percent);
      if (TAPS < (1 << TAP_BITS) && chance(past_end_percent))
        return $urandom_range((1 << TAP_BITS) - 1, TAPS);
      return $urandom_range(TAPS - 1);
    endfunction

    function void draw(int delay_low, int delay_high, int past_end_percent = 0);
      foreach (delay[e])
        delay[e] = $urandom_range(delay_high, delay_low);
      draw_taps(past_end_percent);
    endfunction

    function void draw_taps(int past_end_percent = 0);
      foreach (tap[k, i, b])
        tap[k][i][b] = pick_tap(past_end_percent);
    endfunction

    // Mostly fractional taps, which saturate on full-scale input
    function void draw_fractional();
      foreach (tap[k, i, b])
        tap[k][i][b] = 4 * $urandom_range(WINDOW_DEPTH - 1) + 1 + $urandom_range(2);
    endfunction

    // Distinct coarse delays over the elements, and distinct taps over the
    // beams of each element, so beam b and beam b + 8 never share one
    function void draw_distinct();
      int order[$];
      int spacing = (D_MAX - D_MIN + 1) / ELEMENTS;
      for (int e = 0; e < ELEMENTS; e++)
        order.push_back(e);
      order.shuffle();
      foreach (delay[e])
        delay[e] = D_MIN + spacing * order[e] + $urandom_range(spacing - 1);
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < TILE_ELEMENTS; i++) begin
          int taps[$];
          for (int j = 0; j < TAPS; j++)
            taps.push_back(j);
          taps.shuffle();
          for (int b = 0; b < BEAMS; b++)
            tap[k][i][b] = taps[b % TAPS];
        end
    endfunction

    // Ring image of this configuration; the read-only positions get random bits
    function ring_vector_t image();
      ring_vector_t vector;
      for (int q = 0; q < RING_BITS; q++)
        vector[q] = 1'($urandom_range(1));
      foreach (delay[e])
        for (int t = 0; t < DELAY_BITS; t++)
          vector[delay_position(e, t)] = 1'(delay[e] >> t);
      foreach (tap[k, i, b])
        for (int t = 0; t < TAP_BITS; t++)
          vector[tap_position(k, i, b, t)] = 1'(tap[k][i][b] >> t);
      return vector;
    endfunction

    function bit [511:0] elem_word(int kind);
      bit [511:0] word;
      for (int n = 0; n < 16; n++)
        word[32 * n +: 32] = $urandom;
      if (kind == ELEM_ZERO)
        word = '0;
      if (kind == ELEM_FULL_SCALE)
        for (int n = 0; n < 64; n++)
          word[8 * n +: 8] = word[8 * n] ? 8'h7f : 8'h80;
      if (kind == ELEM_NONZERO)
        for (int e = 0; e < ELEMENTS; e++)
          if (word[16 * e +: 16] == 0)
            word[16 * e +: 16] = 16'h0101;
      return word;
    endfunction

    function bit [319:0] bsum_word(int kind);
      bit [319:0] word;
      for (int n = 0; n < 10; n++)
        word[32 * n +: 32] = $urandom;
      if (kind == BSUM_ZERO)
        word = '0;
      if (kind == BSUM_WRAP)
        for (int n = 0; n < 2 * SLOTS; n++) begin
          int offset = $urandom_range(20000);
          case ($urandom_range(3))
            0: word[20 * n +: 20] = 20'h7ffff - 20'(offset);
            1: word[20 * n +: 20] = 20'h80000 + 20'(offset);
            2: word[20 * n +: 20] = 20'hfffff - 20'(offset);
            default: word[20 * n +: 20] = 20'(offset);
          endcase
        end
      return word;
    endfunction

    // Whether tap j of some element can carry that element's samples on the
    // edges of a blanking into the beam sample that shows y[N - 1] of a
    // phase-0 tap in group g. Both edges of every element lie in beam samples
    // S + g' - 1 to S + g' + 2 (S + g' alone on a phase-0 tap) and nine
    // samples later, for a tap in group g'.
    static function bit tap_reaches(int j, int group);
      if (j >= TAPS)
        return 0;
      if (j % 4 == 0)
        return j / 4 == group;
      return group >= j / 4 - 1 && group <= j / 4 + 2;
    endfunction

    // Two elements to a beam, each on a phase-0 tap of its own group, and no
    // other tap of that beam reaching either group
    function void draw_edge_taps();
      int order[$];
      int edge_beam[ELEMENTS];
      int edge_group[ELEMENTS];
      for (int e = 0; e < ELEMENTS; e++)
        order.push_back(e);
      order.shuffle();
      for (int b = 0; b < BEAMS; b++) begin
        int first = order[2 * b];
        int second = order[2 * b + 1];
        edge_beam[first] = b;
        edge_beam[second] = b;
        edge_group[first] = $urandom_range(WINDOW_DEPTH - 1);
        do
          edge_group[second] = $urandom_range(WINDOW_DEPTH - 1);
        while (edge_group[second] == edge_group[first]);
      end
      foreach (tap[k, i, b]) begin
        int e = element_of(k, i);
        if (edge_beam[e] == b) begin
          tap[k][i][b] = 4 * edge_group[e];
        end else begin
          int first = order[2 * b];
          int second = order[2 * b + 1];
          do
            tap[k][i][b] = pick_tap(25);
          while (tap_reaches(tap[k][i][b], edge_group[first]) || tap_reaches(tap[k][i][b], edge_group[second]));
        end
      end
    endfunction

    // Coarse-delay changes covered, by old phase, new phase and switch phase
    bit covered[4][4][4];

    function int jumps_left();
      int left = 0;
      foreach (covered[o, n, p])
        left += !covered[o][n][p];
      return left;
    endfunction

    // Switch phase of element e: its first sample with the new delay, modulo four
    function int switch_phase(int e, int first_sample_phase);
      return (first_sample_phase + tile_of_element(e) + 3) % 4;
    endfunction

    // New delays for a switch whose sample S has the given phase, each
    // covering a case that neither earlier switches nor other elements cover
    function void plan_jumps(chip_reference model, int first_sample_phase);
      bit planned[4][4][4] = covered;
      foreach (delay[e]) begin
        int old_delay = model.active_delay(e);
        int old_phase = old_delay % 4;
        int phase = switch_phase(e, first_sample_phase);
        int new_phase = -1;
        for (int p = 0; p < 4 && new_phase < 0; p++)
          if (!planned[old_phase][(old_phase + p) % 4][phase])
            new_phase = (old_phase + p) % 4;
        if (new_phase < 0)
          new_phase = $urandom_range(3);
        planned[old_phase][new_phase][phase] = 1;
        do
          delay[e] = D_MIN + 4 * $urandom_range((D_MAX - D_MIN) / 4) + (new_phase - D_MIN % 4 + 4) % 4;
        while (delay[e] == old_delay || delay[e] > D_MAX);
      end
    endfunction

    function void mark_jumps(chip_reference model, int first_sample_phase);
      foreach (delay[e])
        covered[model.active_delay(e) % 4][delay[e] % 4][switch_phase(e, first_sample_phase)] = 1;
    endfunction

    // Difference of two beam-sum words in one slot, I in the high half
    function bit [39:0] slot_difference(bit [319:0] later, bit [319:0] earlier, int s);
      return {later[40 * s + 20 +: 20] - earlier[40 * s + 20 +: 20], later[40 * s +: 20] - earlier[40 * s +: 20]};
    endfunction
  endclass

  // Ring inputs, one entry per ring_clk cycle
  class ring_plan;
    ring_entry_t entries[$];
    int pause_at[$];
    int pause_length = 0;
    int lead_slow_bits = SLOW_BITS;
    int tail_slow_bits = SLOW_BITS;
    real period = RING_PERIOD;
    real fast_period = FAST_RING_PERIOD;

    function void idle(int cycles);
      ring_entry_t entry = '{reset: 0, fast: 0, en: 0, data: 0};
      repeat (cycles) entries.push_back(entry);
    endfunction

    function void hold(int cycles, bit reset, bit en);
      ring_entry_t entry = '{reset: reset, fast: 0, en: en, data: 0};
      repeat (cycles) entries.push_back(entry);
    endfunction

    // Bits first to first + count - 1 of a burst that sends vector, position
    // L - 1 first, so that bit q ends at position q; a pause of pause_length
    // idle cycles goes before every bit number listed in pause_at
    function void burst(ring_vector_t vector, int first = 0, int count = RING_BITS);
      for (int n = first; n < first + count; n++) begin
        ring_entry_t entry;
        foreach (pause_at[p])
          if (pause_at[p] == n)
            idle(pause_length);
        entry.reset = 0;
        entry.fast = n >= first + lead_slow_bits && n < first + count - tail_slow_bits;
        entry.en = 1;
        entry.data = vector[RING_BITS - 1 - n];
        entries.push_back(entry);
      end
    endfunction

    function real period_of(int j);
      if (j < entries.size() && entries[j].fast)
        return fast_period;
      return period;
    endfunction

    // Time of the edge that samples entry j, given the time of the next falling edge
    function real edge_time(int j, real next_fall);
      real t = next_fall;
      for (int n = 0; n < j; n++)
        t += period_of(n);
      return t + period_of(j) / 2;
    endfunction

    // Index of the last entry with ring_en high
    function int last_enabled();
      for (int j = entries.size() - 1; j >= 0; j--)
        if (entries[j].en)
          return j;
      return -1;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Pins

  logic clk_core = 1'b1;
  logic ring_clk = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic beam_switch = 1'b0;
  logic elem_valid = 1'b0;
  logic [511:0] elem_data = '0;
  logic bsum_in_valid = 1'b0;
  logic [319:0] bsum_in_data = '0;
  logic bsum_out_valid;
  logic [319:0] bsum_out_data;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  cuanza_ttd dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .beam_switch   (beam_switch),
    .elem_valid    (elem_valid),
    .elem_data     (elem_data),
    .bsum_in_valid (bsum_in_valid),
    .bsum_in_data  (bsum_in_data),
    .bsum_out_valid(bsum_out_valid),
    .bsum_out_data (bsum_out_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_en       (ring_en),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run state

  string run_name = "workload";
  string test_name = "workload";
  real core_period = 1.0;
  real ring_half = RING_PERIOD / 2;
  real ring_next_edge = 0.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int failures = 0;
  event core_done;
  event ring_done;
  chip_reference branches[$];
  chip_stimulus stimulus = new();
  ring_plan ring = new();

  // Core drive plan
  bit rst_drive = 0;
  bit elem_enable = 0;
  bit bsum_enable = 0;
  int elem_kind = ELEM_RANDOM;
  int bsum_kind = BSUM_RANDOM;
  int elem_gap_percent = 0;
  int bsum_gap_percent = 0;
  bit switch_high[longint];
  bit rst_plan[longint];
  bit elem_valid_plan[longint];
  bit bsum_valid_plan[longint];
  bit [511:0] elem_data_plan[longint];

  // Pin histories for the measured figures, by cycle modulo HISTORY
  bit [319:0] input_history[HISTORY];
  bit [319:0] output_history[HISTORY];
  bit output_valid_history[HISTORY];
  bit judged_history[HISTORY];

  // Output cycles in which bsum_out must equal bsum_in of 20 cycles before
  longint zero_from = 0;
  longint zero_until = 0;

  // Status bits as the last loads shifted them out, by status number
  logic readback[STATUS_COUNT];
  bit readback_seen[STATUS_COUNT];

  // What the run has checked
  longint words_checked = 0;
  longint valid_words_checked = 0;
  longint ring_bits_checked = 0;
  longint reset_captures_checked = 0;
  longint loaded_cleared_checked = 0;
  longint zero_words_checked = 0;
  int decisions_checked = 0;
  int min_ring_bits = RING_BITS;

  // ----------------------------------------------------------------------
  // Reporting

  function automatic void step(string text);
    $display("cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH FAIL %s: %s", test_name, text);
      $error("%s", text);
    end
  endfunction

  function automatic string slot_text(bit [319:0] word);
    string text = "";
    for (int s = 0; s < SLOTS; s++)
      text = {text, $sformatf(" %05h/%05h", word[40 * s + 20 +: 20], word[40 * s +: 20])};
    return text;
  endfunction

  // ----------------------------------------------------------------------
  // Core domain: check the outputs, drive the inputs, step the model

  function automatic bit model_locked();
    return branches[0].locked && branches[0].core_accepting;
  endfunction

  function automatic bit even_cycle(longint c);
    return (c - branches[0].lock_cycle) % 2 == 0;
  endfunction

  task automatic check_core_outputs();
    logic observed_valid = bsum_out_valid;
    logic [319:0] observed_data = bsum_out_data;
    chip_reference kept[$];
    bit first_valid_known;
    bit first_valid;
    bit first_data_known;
    bit [319:0] first_data;
    longint first_input;
    bit judged = 0;

    foreach (branches[n]) begin
      bit valid_known;
      bit valid;
      bit data_known;
      bit [319:0] data;
      longint input_cycle;
      branches[n].expected_word(valid_known, valid, data_known, data, input_cycle);
      if (n == 0) begin
        first_valid_known = valid_known;
        first_valid = valid;
        first_data_known = data_known;
        first_data = data;
        first_input = input_cycle;
      end
      if ((!valid_known || observed_valid === valid) && (!data_known || observed_data === data)) begin
        kept.push_back(branches[n]);
        judged |= valid_known && data_known;
      end
    end
    output_history[core_cycle % HISTORY] = observed_data;
    output_valid_history[core_cycle % HISTORY] = observed_valid === 1'b1;
    judged_history[core_cycle % HISTORY] = judged;

    if (core_cycle >= zero_from && core_cycle < zero_until && first_data_known) begin
      zero_words_checked++;
      if (observed_data !== input_history[first_input % HISTORY])
        fail($sformatf("cycle %0d (input cycle %0d): the chip contributes where it must not, data%s input%s",
                       core_cycle, first_input, slot_text(observed_data), slot_text(input_history[first_input % HISTORY])));
    end

    if (kept.size() == 0) begin
      fail($sformatf("cycle %0d (input cycle %0d): bsum_out_valid %b expected %b%s, data%s expected%s",
                     core_cycle, first_input, observed_valid, first_valid, first_valid_known ? "" : " (unknown)",
                     slot_text(observed_data), first_data_known ? slot_text(first_data) : " unknown"));
      kept.push_back(branches[0]);
    end
    branches = kept;
    if (first_valid_known && first_data_known && branches.size() == 1) begin
      words_checked++;
      if (first_valid)
        valid_words_checked++;
    end
  endtask

  task automatic settle_decisions();
    int n = 0;
    while (n < branches.size()) begin
      while (branches[n].decision_due()) begin
        bit can_accept;
        bit can_refuse;
        branches[n].evaluate_decision(can_accept, can_refuse);
        if (can_accept && can_refuse) begin
          chip_reference other = branches[n].clone();
          other.apply_decision(0);
          branches[n].apply_decision(1);
          branches.push_back(other);
        end else begin
          branches[n].apply_decision(can_accept);
        end
      end
      n++;
    end
    if (branches.size() > MAX_BRANCHES) begin
      fail($sformatf("bench: %0d open switch outcomes", branches.size()));
      branches = branches[0:0];
    end
    foreach (branches[n])
      if (branches[n].error_text != "") begin
        fail(branches[n].error_text);
        branches[n].error_text = "";
      end
  endtask

  task automatic core_tick();
    bit drive_elem_valid;
    bit [511:0] drive_elem_data;
    bit drive_bsum_valid;
    bit [319:0] drive_bsum_data;
    bit drive_switch;
    real t_edge = (core_cycle + 1) * core_period;

    check_core_outputs();

    if (rst_plan.exists(core_cycle)) begin
      rst_drive = rst_plan[core_cycle];
      rst_plan.delete(core_cycle);
    end
    drive_elem_valid = 0;
    if (elem_enable)
      drive_elem_valid = model_locked() ? even_cycle(core_cycle) && !stimulus.chance(elem_gap_percent) : 1'b1;
    if (elem_valid_plan.exists(core_cycle)) begin
      drive_elem_valid = elem_valid_plan[core_cycle];
      elem_valid_plan.delete(core_cycle);
    end
    drive_elem_data = stimulus.elem_word(elem_kind);
    if (elem_data_plan.exists(core_cycle)) begin
      drive_elem_data = elem_data_plan[core_cycle];
      elem_data_plan.delete(core_cycle);
    end
    drive_bsum_valid = bsum_enable && !stimulus.chance(bsum_gap_percent);
    if (bsum_valid_plan.exists(core_cycle)) begin
      drive_bsum_valid = bsum_valid_plan[core_cycle];
      bsum_valid_plan.delete(core_cycle);
    end
    drive_bsum_data = stimulus.bsum_word(bsum_kind);
    drive_switch = switch_high.exists(core_cycle);
    if (drive_switch)
      switch_high.delete(core_cycle);

    rst_n = rst_drive;
    elem_valid = drive_elem_valid;
    elem_data = drive_elem_data;
    bsum_in_valid = drive_bsum_valid;
    bsum_in_data = drive_bsum_data;
    beam_switch = drive_switch;
    scan_in = scan_en ? 10'($urandom) : '0;
    input_history[core_cycle % HISTORY] = drive_bsum_data;

    foreach (branches[n])
      branches[n].core_step(core_cycle, t_edge, rst_drive, drive_elem_valid, drive_elem_data,
                            drive_bsum_valid, drive_bsum_data, drive_switch);
    settle_decisions();
    core_cycle++;
    ->core_done;
  endtask

  task automatic run_core_clock();
    forever begin
      #(core_period / 2) clk_core = 1'b0;
      core_tick();
      #(core_period / 2) clk_core = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring domain: check ring_out, drive the inputs, step the model

  task automatic ring_tick(ring_entry_t entry);
    logic observed = ring_out;
    chip_reference kept[$];
    int first_expected = 2;
    int first_capture = 0;

    foreach (branches[n]) begin
      int expected = branches[n].expected_ring_out();
      if (n == 0) begin
        first_expected = expected;
        first_capture = branches[n].out_reset_capture;
      end
      if (expected == 2 || observed === expected[0])
        kept.push_back(branches[n]);
    end
    if (kept.size() == 0) begin
      string detail = "";
      if (branches[0].ring_out_status() >= 0)
        detail = {" for ", status_name(branches[0].ring_out_status())};
      if (first_capture != 0)
        detail = {detail, " (status taken just after a ring reset)"};
      fail($sformatf("ring cycle %0d (%0.3f ns): ring_out %b expected %0d%s", ring_cycle, $realtime, observed,
                     first_expected, detail));
      kept.push_back(branches[0]);
    end
    branches = kept;
    if (branches[0].ring_out_status() >= 0) begin
      readback[branches[0].ring_out_status()] = observed;
      readback_seen[branches[0].ring_out_status()] = 1;
    end
    if (first_expected != 2) begin
      ring_bits_checked++;
      if (first_capture != 0)
        reset_captures_checked++;
      if (first_capture == 1 + POS_LOADED && first_expected == 0)
        loaded_cleared_checked++;
    end

    ring_rst_n = !entry.reset;
    ring_en = entry.en;
    ring_in = entry.data;
    foreach (branches[n])
      branches[n].ring_step(ring_next_edge, !entry.reset, entry.en, entry.data);
    ring_cycle++;
    ->ring_done;
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE);
    forever begin
      ring_entry_t entry = '{reset: 0, fast: 0, en: 0, data: 0};
      ring_clk = 1'b0;
      entry.data = 1'($urandom_range(1));
      if (ring.entries.size() > 0)
        entry = ring.entries.pop_front();
      ring_half = (entry.fast ? ring.fast_period : ring.period) / 2;
      ring_next_edge = $realtime + ring_half;
      ring_tick(entry);
      #(ring_half) ring_clk = 1'b1;
      #(ring_half);
    end
  endtask

  // Time of the edge that will sample ring entry j
  function automatic real ring_edge_ahead(int j);
    return ring.edge_time(j, ring_next_edge + ring_half);
  endfunction

  // Core cycle whose edge is nearest time t
  function automatic longint cycle_near(real t);
    return longint'($floor(t / core_period + 0.5)) - 1;
  endfunction

  // ----------------------------------------------------------------------
  // Director steps

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_done);
  endtask

  task automatic core_wait_until(longint c);
    while (core_cycle <= c)
      @(core_done);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(ring_done);
  endtask

  task automatic wait_ring_idle();
    while (ring.entries.size() > 0)
      @(ring_done);
    ring_wait(12);
  endtask

  function automatic void request_at(longint c);
    switch_high[c] = 1;
  endfunction

  // Every open outcome must agree with what the run expects of the request in cycle c
  task automatic expect_decision(longint c, int expected, string what);
    core_wait_until(c + DECISION_LAG + 1);
    check_decision(c, expected, what);
  endtask

  function automatic void check_decision(longint c, int expected, string what);
    foreach (branches[n]) begin
      int outcome = branches[n].decision_of(c);
      if (outcome != expected)
        fail($sformatf("bench: %s, request in cycle %0d %s, expected %s", what, c,
                       outcome < 0 ? "not decided" : outcome ? "accepted" : "refused", expected ? "accepted" : "refused"));
    end
    decisions_checked++;
  endfunction

  // A request well away from any ring activity, then time for it to show
  task automatic switch_and_settle(int settle, int expected = ACCEPT, string what = "switch on an idle loaded ring");
    longint c = core_cycle + 2;
    request_at(c);
    expect_decision(c, expected, what);
    core_wait(settle);
  endtask

  // rst_n low for low_cycles pin cycles from first_low; returns the first cycle that the chip accepts again
  function automatic longint core_reset_at(longint first_low, int low_cycles);
    rst_plan[first_low] = 0;
    rst_plan[first_low + low_cycles] = 1;
    return first_low + low_cycles + RESET_DELAY;
  endfunction

  // Streams off from the first accepted cycle after a core reset until LOCK_GAP cycles later
  task automatic hold_streams(longint first_accepted);
    bit elem_was = elem_enable;
    bit bsum_was = bsum_enable;
    core_wait_until(first_accepted - 1);
    elem_enable = 0;
    bsum_enable = 0;
    core_wait_until(first_accepted + LOCK_GAP - 1);
    elem_enable = elem_was;
    bsum_enable = bsum_was;
  endtask

  task automatic quiet_core_reset(int low_cycles, output longint first_accepted);
    first_accepted = core_reset_at(core_cycle + 2, low_cycles);
    hold_streams(first_accepted);
  endtask

  task automatic core_reset_and_settle(int settle = 80);
    longint first_accepted;
    quiet_core_reset(3, first_accepted);
    core_wait(settle);
  endtask

  // Both resets, from time zero or for the next test of a run; the ring leaves reset first
  task automatic power_up();
    longint reset_end = 24;
    if (core_cycle > 0) begin
      step($sformatf("both resets for %s", test_name));
      elem_enable = 0;
      bsum_enable = 0;
      elem_kind = ELEM_RANDOM;
      bsum_kind = BSUM_RANDOM;
      elem_gap_percent = 0;
      bsum_gap_percent = 0;
      switch_high.delete();
      elem_valid_plan.delete();
      elem_data_plan.delete();
      bsum_valid_plan.delete();
      zero_until = 0;
      @(ring_done);
      ring.entries.delete();
      ring.pause_at.delete();
      ring.lead_slow_bits = SLOW_BITS;
      ring.tail_slow_bits = SLOW_BITS;
      rst_plan[core_cycle + 1] = 0;
      reset_end = core_cycle + 24;
    end
    ring.hold(8, 1, 0);
    ring.idle(4);
    rst_plan[reset_end] = 1;
    ring_wait(16);
    core_wait_until(reset_end + RESET_DELAY + LOCK_GAP);
  endtask

  task automatic start_traffic();
    elem_enable = 1;
    bsum_enable = 1;
    core_wait(4);
  endtask

  task automatic ring_load(ring_vector_t vector);
    ring.burst(vector);
    wait_ring_idle();
  endtask

  task automatic load_config();
    ring_load(stimulus.image());
  endtask

  // ----------------------------------------------------------------------
  // Measured figures

  // Cycles from a gap in bsum_in_valid to the gap at bsum_out_valid
  task automatic measure_bsum_latency(output int latency);
    longint gap = core_cycle + 4;
    latency = -1;
    bsum_valid_plan[gap] = 0;
    core_wait_until(gap + 2 * BSUM_LATENCY + 4);
    for (longint c = gap + 1; c <= gap + 2 * BSUM_LATENCY; c++)
      if (!output_valid_history[c % HISTORY] && output_valid_history[(c - 1) % HISTORY]
          && output_valid_history[(c + 1) % HISTORY]) begin
        latency = int'(c - gap);
        break;
      end
    if (latency < 0)
      fail("the gap in bsum_in_valid never reached bsum_out_valid");
  endtask

  // Element input to the adder of one beam, less the programmed delay, from an impulse on one element
  task automatic measure_elem_latency(int latency, output int figure);
    int element = -1;
    int beam = -1;
    int tile;
    int tap;
    int delay;
    longint impulse_cycle;
    longint arrival = -1;

    // A beam of 8 to 15 whose tap has phase 0, so the impulse reaches it in one sample
    for (int e = 0; e < ELEMENTS && element < 0; e++)
      for (int b = SLOTS; b < BEAMS && element < 0; b++)
        if (branches[0].active_tap(tile_of_element(e), local_of_element(e), b) % 4 == 0
            && branches[0].active_tap(tile_of_element(e), local_of_element(e), b) < TAPS) begin
          element = e;
          beam = b;
        end
    figure = -1;
    if (element < 0) begin
      fail("bench: no beam with a phase-0 tap for the latency impulse");
      return;
    end
    tile = tile_of_element(element);
    tap = branches[0].active_tap(tile, local_of_element(element), beam);
    delay = branches[0].active_delay(element);

    elem_kind = ELEM_ZERO;
    core_wait(2 * (D_MAX + WINDOW_DEPTH + 8));
    impulse_cycle = core_cycle + 3;
    if (!even_cycle(impulse_cycle))
      impulse_cycle++;
    elem_data_plan[impulse_cycle] = 512'(16'h6440) << (16 * element);
    core_wait_until(impulse_cycle + 2 * (delay + WINDOW_DEPTH) + 2 * latency + 40);
    for (longint c = impulse_cycle; c < impulse_cycle + 2 * (delay + WINDOW_DEPTH) + 40; c++)
      if (!even_cycle(c) && stimulus.slot_difference(output_history[(c + latency) % HISTORY],
                                                     input_history[c % HISTORY], beam - SLOTS) != 0) begin
        arrival = c;
        break;
      end
    elem_kind = ELEM_RANDOM;
    if (arrival < 0) begin
      fail("the element impulse never reached its beam");
      return;
    end

    // Tile k adds onto a word at its register B, 3 + 2k cycles after the word's pin cycle
    figure = int'(arrival + 3 + 2 * tile - impulse_cycle) - 2 * delay - 2 * (tap / 4);
    $display("elem latency: element %0d, beam %0d, tile %0d, tap %0d, delay %0d: %0d cycles less the delay",
             element, beam, tile, tap, delay, figure);
  endtask

  // ----------------------------------------------------------------------
  // Runs

  // Steady state with every element and beam distinct, and the three figures
  task automatic test_workload();
    int latency;
    int elem_latency;
    longint window_start;
    longint window_words;
    longint window_cycles;

    // One load only, so ring_out shows no known contents
    min_ring_bits = 0;
    power_up();
    start_traffic();
    stimulus.draw_distinct();
    load_config();
    switch_and_settle(2 * (D_MAX + WINDOW_DEPTH + 16));

    window_start = core_cycle;
    window_words = valid_words_checked;
    core_wait(2000);
    window_cycles = core_cycle - window_start;
    window_words = valid_words_checked - window_words;
    $display("FIGURE pairs_per_cycle %0d", (window_words * ELEMENTS * SLOTS) / window_cycles);

    measure_bsum_latency(latency);
    $display("FIGURE bsum_latency_cycles %0d", latency);
    if (latency != BSUM_LATENCY)
      fail($sformatf("beam-sum latency %0d cycles, specified %0d", latency, BSUM_LATENCY));

    measure_elem_latency(latency, elem_latency);
    $display("FIGURE elem_latency_cycles %0d", elem_latency);
    if (elem_latency < 0 || elem_latency > ELEM_LATENCY_LIMIT)
      fail($sformatf("element latency %0d cycles over the delay, limit %0d", elem_latency, ELEM_LATENCY_LIMIT));
    core_wait(200);
    mission_traffic(POWER_WINDOW_NS);
  endtask

  // Traffic as in service, which the power check takes between the two
  // FIGURE lines: every sample and beam-sum word valid, samples over the
  // whole range, and the next configuration (distinct delays and taps)
  // loading on the ring meanwhile. At the mission ring period the load
  // outlasts the window.
  task automatic mission_traffic(real window_ns);
    real window_start;

    elem_kind = ELEM_RANDOM;
    bsum_kind = BSUM_RANDOM;
    elem_gap_percent = 0;
    bsum_gap_percent = 0;
    stimulus.draw_distinct();
    ring.burst(stimulus.image());
    window_start = $realtime;
    $display("FIGURE power_from_ns %0d", longint'(window_start));
    while ($realtime < window_start + window_ns)
      @(core_done);
    $display("FIGURE power_to_ns %0d", longint'($realtime));
  endtask

  // Core resets alone in mid-traffic, with a request and stream words in the first accepted cycle
  task automatic test_core_reset();
    longint first_low;
    longint first_accepted;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN, 60);
    load_config();
    switch_and_settle(300);

    // A request in the last cycle before the reset acts is dropped; one in
    // the first accepted cycle, before the streams lock the phase, is refused
    step("core reset, request in the first accepted cycle before the lock");
    elem_enable = 0;
    bsum_enable = 0;
    first_low = core_cycle + 10;
    first_accepted = core_reset_at(first_low, 3);
    request_at(first_low + RESET_DELAY - 1);
    request_at(first_accepted);
    expect_decision(first_accepted, REFUSE, "request before the lock after a core reset");
    core_wait_until(first_accepted + LOCK_GAP - 1);
    elem_enable = 1;
    bsum_enable = 1;
    switch_and_settle(300);

    // The shortest reset, with beam_switch held high through it: no request
    // until its next rising edge. The chip locks on bsum_in_valid alone.
    step("shortest core reset, beam_switch held high through it");
    bsum_enable = 0;
    elem_enable = 0;
    first_low = core_cycle + 10;
    first_accepted = core_reset_at(first_low, 2);
    for (longint c = first_low + 1; c <= first_accepted + 2; c++)
      request_at(c);
    core_wait_until(first_accepted + LOCK_GAP - 1);
    bsum_enable = 1;
    core_wait(30);
    elem_enable = 1;
    switch_and_settle(0, ACCEPT, "first rising edge after a core reset");
    foreach (branches[n])
      if (branches[n].decision_of(first_accepted) >= 0)
        fail("bench: beam_switch held through a core reset counted as a request");
    core_wait(300);

    step("statuses read back");
    stimulus.draw(D_MIN, 80);
    load_config();
    switch_and_settle(300);

    step("core reset, stream words and a request in the first accepted cycle");
    first_low = core_cycle + 10;
    first_accepted = core_reset_at(first_low, 3);
    request_at(first_accepted);
    expect_decision(first_accepted, ACCEPT, "request in the lock cycle right after a core reset");
    core_wait_until(first_accepted + 400);

    step("shortest core reset, stream words and a request in the first accepted cycle");
    first_low = core_cycle + 10;
    first_accepted = core_reset_at(first_low, 2);
    request_at(first_accepted);
    expect_decision(first_accepted, ACCEPT, "request in the lock cycle right after the shortest core reset");
    core_wait_until(first_accepted + 400);
  endtask

  // A ring reset in the middle of a load with ring_en held high (S3), and a ring reset alone
  task automatic test_ring_reset();
    ring_vector_t vector;
    int sent = RING_BITS / 3;
    longint checked;
    longint cleared;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN, 60);
    load_config();
    switch_and_settle(300);

    // ring_en stays high across the reset and into the first accepted cycles, so it is ignored there
    step("ring reset in the middle of a load, ring_en held high");
    stimulus.draw(D_MIN, 60);
    vector = stimulus.image();
    ring.burst(vector, 0, sent);
    ring.hold(3, 1, 1);
    ring.hold(RESET_DELAY + 4, 0, 1);
    ring.idle(1);
    ring.burst(vector, sent, RING_BITS - sent);
    wait_ring_idle();
    switch_and_settle(200, REFUSE, "switch after a load broken by a ring reset");

    step("ring reset alone, ring_en high in the first accepted cycle");
    core_wait(50);
    ring.hold(3, 1, 0);
    ring.hold(RESET_DELAY, 0, 0);
    ring.hold(2, 0, 1);
    ring.idle(2);
    wait_ring_idle();
    switch_and_settle(200, REFUSE, "switch after a ring reset, before a new load");

    step("complete load after the ring reset");
    stimulus.draw(D_MIN, 60);
    load_config();
    switch_and_settle(300, ACCEPT, "switch after a complete load following a ring reset");

    step("statuses read back");
    stimulus.draw(D_MIN, 60);
    load_config();
    switch_and_settle(300);

    // The first ring_en sample that counts after a ring reset starts a load.
    // It shifts out every status as taken at the third edge after the reset,
    // loaded as 0 where the ring was loaded before.
    step("ring reset over a loaded ring, then a load from the first edge that counts ring_en");
    if (!branches[0].loaded)
      fail("bench: the ring is not loaded before the ring reset");
    checked = reset_captures_checked;
    cleared = loaded_cleared_checked;
    ring.hold(3, 1, 0);
    ring.hold(RESET_DELAY + 1, 0, 0);
    stimulus.draw(D_MIN, 60);
    load_config();
    if (reset_captures_checked - checked != STATUS_COUNT || loaded_cleared_checked - cleared != 1)
      fail($sformatf("bench: %0d of %0d statuses taken after the ring reset read back, loaded as 0 %0d times",
                     reset_captures_checked - checked, STATUS_COUNT, loaded_cleared_checked - cleared));
    switch_and_settle(300, ACCEPT, "switch after a load that began right after a ring reset");
  endtask

  function automatic string outcome_text(longint c);
    int outcome = branches[0].decision_of(c);
    foreach (branches[n])
      if (branches[n].decision_of(c) != outcome)
        return "open";
    return outcome < 0 ? "not decided" : outcome ? "accepted" : "refused";
  endfunction

  // Requests swept cycle by cycle across the start and the end of ring loads (R1, S1)
  task automatic test_switch_sweep();
    localparam int TRIALS = 12;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN + 1, 40);
    load_config();

    for (int trial = 0; trial < TRIALS; trial++) begin
      int idle = 8;
      int rise_offset = trial - TRIALS / 2;
      int fall_offset = TRIALS / 2 - 1 - trial;
      real t_rise;
      real t_fall;
      longint rise_request;
      longint fall_request;
      longint c;

      // No contribution after a core reset, so that an accepted request shows in the data
      core_reset_and_settle();
      stimulus.draw(D_MIN + 1, 40);

      // One request near the rise of the early flag, which follows the first ring_en sample
      @(ring_done);
      ring.idle(idle);
      ring.burst(stimulus.image());
      t_rise = ring_edge_ahead(idle);
      rise_request = cycle_near(t_rise + rise_offset * core_period);
      request_at(rise_request);

      // Refused requests during the burst
      c = cycle_near(ring_edge_ahead(idle + SLOW_BITS));
      for (int n = 0; n < 4; n++)
        request_at(c + 40 * n);

      // Refused requests up to the end of the load, then one request near the
      // fall of the early flag, six edges after the last ring_en sample
      while (ring.entries.size() > 3 * SLOW_BITS)
        @(ring_done);
      t_fall = ring_edge_ahead(ring.last_enabled() + 6);
      for (int offset = -40; offset < -8; offset += 4)
        request_at(cycle_near(t_fall + offset * core_period));
      fall_request = cycle_near(t_fall + fall_offset * core_period);
      request_at(fall_request);
      request_at(fall_request + 40);
      wait_ring_idle();
      core_wait(300);
      step($sformatf("trial %0d: request %0d cycles from the early flag's rise %s, %0d cycles from its fall %s",
                     trial, rise_offset, outcome_text(rise_request), fall_offset, outcome_text(fall_request)));

      // Outside the synchronizer's margin the outcome is fixed
      if (rise_offset < -SYNC_MARGIN)
        check_decision(rise_request, ACCEPT, "request well before a burst");
      if (rise_offset > SYNC_MARGIN)
        check_decision(rise_request, REFUSE, "request after a burst began");
      if (fall_offset < -SYNC_MARGIN)
        check_decision(fall_request, REFUSE, "request before the end of a load");
      if (fall_offset > SYNC_MARGIN)
        check_decision(fall_request, ACCEPT, "request after the end of a load");
      check_decision(fall_request + 40, ACCEPT, "request well after the end of a load");
    end

    step("statuses of the last trial read back");
    stimulus.draw(D_MIN + 1, 40);
    load_config();
    switch_and_settle(300);
  endtask

  // Requests against core and ring resets, and the request spacing (R1)
  task automatic test_switch_reset();
    longint c;
    int offsets[10] = '{0, 2, 5, 9, 13, 17, 21, 25, 28, 31};

    power_up();
    start_traffic();
    stimulus.draw(D_MIN + 1, 40);
    load_config();

    step("requests 20, 31 and 32 cycles after an accepted one");
    core_reset_and_settle();
    c = core_cycle + 4;
    request_at(c);
    request_at(c + 20);
    request_at(c + 31);
    expect_decision(c + 31, REFUSE, "request 31 cycles after an accepted one");
    core_wait_until(c + 200);
    c = core_cycle + 4;
    request_at(c);
    request_at(c + 32);
    expect_decision(c + 32, ACCEPT, "request 32 cycles after an accepted one");
    core_wait_until(c + 200);

    // A second switch to the same contents changes no data, so the toggles
    // are read back before a core reset clears them
    step("statuses read back");
    stimulus.draw(D_MIN + 1, 40);
    load_config();
    switch_and_settle(200);

    // A core reset that acts at each point of an accepted swap
    foreach (offsets[n]) begin
      step($sformatf("core reset acting %0d cycles after an accepted request", offsets[n]));
      core_reset_and_settle();
      c = core_cycle + 10;
      request_at(c);
      hold_streams(core_reset_at(c + offsets[n] - RESET_DELAY, 2));
      core_wait_until(c + 150);
    end

    step("ring reset acting during an accepted swap");
    core_reset_and_settle();
    @(ring_done);
    ring.hold(2, 1, 0);
    ring.idle(4);
    c = cycle_near(ring_edge_ahead(RESET_DELAY)) - 10;
    request_at(c);
    expect_decision(c, ACCEPT, "request just before a ring reset acts");
    wait_ring_idle();
    core_wait(200);
    switch_and_settle(100, REFUSE, "switch after a ring reset, before a new load");

    step("statuses read back");
    stimulus.draw(D_MIN + 1, 40);
    load_config();
    switch_and_settle(300);
  endtask

  // A switch soon after a core reset, to large delays, reads no history from before the lock (S2)
  task automatic test_stale_history();
    longint first_accepted;

    power_up();
    start_traffic();
    stimulus.draw(200, D_MAX);
    for (int e = 0; e < ELEMENTS; e += 5)
      stimulus.delay[e] = D_MIN + e;
    load_config();
    switch_and_settle(2 * (D_MAX + 40));

    step("switch a few samples after the lock that follows a core reset");
    quiet_core_reset(3, first_accepted);
    request_at(core_cycle + 8);
    expect_decision(core_cycle + 8, ACCEPT, "switch soon after a core reset");
    core_wait(2 * (D_MAX + 40));

    step("switch in the lock cycle after the shortest core reset");
    quiet_core_reset(2, first_accepted);
    request_at(core_cycle);
    expect_decision(core_cycle, ACCEPT, "switch in the lock cycle");
    core_wait(2 * (D_MAX + 40));

    step("lock long after a core reset, by elem_valid alone, with a switch in the lock cycle");
    elem_enable = 0;
    bsum_enable = 0;
    first_accepted = core_reset_at(core_cycle + 10, 3);
    core_wait_until(first_accepted + 100);
    request_at(core_cycle + 3);
    elem_valid_plan[core_cycle + 3] = 1;
    core_wait(10);
    elem_enable = 1;
    bsum_enable = 1;
    core_wait(2 * (D_MAX + 40));

    step("statuses read back");
    stimulus.draw(D_MIN, 60);
    load_config();
    switch_and_settle(300);
  endtask

  // Loads marked by ring_en, read back whole through ring_out, with pauses (S4)
  task automatic test_ring_readback();
    ring_vector_t vector;
    int pauses[$];
    longint c;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN, 100, 25);
    load_config();
    switch_and_settle(300);

    step("paused burst");
    stimulus.draw(D_MIN, 100, 25);
    vector = stimulus.image();
    pauses = '{1, 700, 1500, 1501, 2000, 2002, 2004, 2006, RING_BITS - 1};
    ring.pause_at = pauses;
    ring.pause_length = 1;
    ring.burst(vector, 0, RING_BITS / 2);
    ring.idle(60);
    while (ring.entries.size() > 30)
      @(ring_done);
    c = core_cycle + 2;
    request_at(c);
    expect_decision(c, REFUSE, "switch during a paused burst");
    ring.pause_length = 3;
    ring.burst(vector, RING_BITS / 2, RING_BITS - RING_BITS / 2);
    ring.pause_at.delete();
    wait_ring_idle();
    switch_and_settle(300);

    // Two images in one burst: the first leaves at ring_out during the second
    step("burst of two images");
    stimulus.draw(D_MIN, 100, 25);
    ring.burst(stimulus.image());
    stimulus.draw(D_MIN, 100, 25);
    load_config();
    switch_and_settle(300);

    stimulus.draw(D_MIN, 100);
    load_config();
    switch_and_settle(300);
  endtask

  // First request cycle from c on whose switch sample S has the given phase
  function automatic longint aim_request(longint c, int phase);
    while ((c + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2 % 4 != phase)
      c++;
    return c;
  endfunction

  // Switches in which an element's blanking edges were not in view, by element
  int edges_missed[ELEMENTS];

  // After a switch with sample S, element e of tile k changes its delay at
  // N = S + k - 5, so y[N - 1] is the last sample it keeps with the old delay
  // and y[N + 8] the first after the blanking. Both must be non-zero and sit
  // on a phase-0 tap that no other tap of its beam reaches. The words that
  // show them are checked against the model like all others.
  task automatic check_blanking_edges(longint first_sample, int old_delay[ELEMENTS]);
    int shown = 0;

    // The model forms y[N + 8] of tile 7 at sample S + 10 + Y_LAG and keeps
    // y[N - 1] of tile 0 until S + 57
    core_wait_until(branches[0].lock_cycle + 2 * (first_sample + Y_LAG + 20));
    for (int e = 0; e < ELEMENTS; e++) begin
      int tile = tile_of_element(e);
      longint n = first_sample + tile - 5;
      int beam = -1;
      int last_i;
      int last_q;
      int first_i;
      int first_q;
      string problem;

      for (int b = 0; b < BEAMS && beam < 0; b++) begin
        int j;
        bit alone;
        j = branches[0].active_tap(tile, local_of_element(e), b);
        alone = j < TAPS && j % 4 == 0;
        for (int other = 0; other < ELEMENTS && alone; other++)
          if (other != e && chip_stimulus::tap_reaches(
                branches[0].active_tap(tile_of_element(other), local_of_element(other), b), j / 4))
            alone = 0;
        if (alone)
          beam = b;
      end
      branches[0].feed_sample(e, n - 1, last_i, last_q);
      branches[0].feed_sample(e, n + 8, first_i, first_q);
      if (beam < 0)
        problem = "no beam shows them alone";
      else if (branches[0].active_delay(e) == old_delay[e] || (last_i == 0 && last_q == 0)
               || (first_i == 0 && first_q == 0))
        problem = "not a change with both edges non-zero";
      else
        problem = "";
      if (problem != "") begin
        edges_missed[e]++;
        fail($sformatf("bench: element %0d, delay %0d to %0d at sample %0d: y[N-1] %0d/%0d, y[N+8] %0d/%0d, %s",
                       e, old_delay[e], branches[0].active_delay(e), n, last_i, last_q, first_i, first_q,
                       problem));
      end else begin
        shown++;
      end
    end
    step($sformatf("switch at sample %0d: both blanking edges shown for %0d of %0d elements", first_sample, shown,
                   ELEMENTS));
  endtask

  // A switch from the active delays to the shadow ones, requested in cycle c
  task automatic jump_at(longint c);
    int old_delay[ELEMENTS];
    foreach (old_delay[e])
      old_delay[e] = branches[0].active_delay(e);
    request_at(c);
    expect_decision(c, ACCEPT, "coarse-delay change");
    check_blanking_edges((c + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2, old_delay);
    core_wait_until(c + 2 * (D_MAX + 20));
  endtask

  // Coarse-delay changes over every old phase, new phase and switch phase
  // (S5, R6), with the samples on both edges of every blanking in view
  task automatic test_delay_jumps();
    int swaps = 0;
    int missed = 0;

    power_up();
    elem_kind = ELEM_NONZERO;
    start_traffic();
    stimulus.draw(20, 200);
    stimulus.draw_edge_taps();
    load_config();
    jump_at(core_cycle + 2);

    while (stimulus.jumps_left() > 0 && swaps < 8) begin
      int phase = swaps % 4;
      longint c;

      stimulus.plan_jumps(branches[0], phase);
      stimulus.draw_edge_taps();
      load_config();
      c = aim_request(core_cycle + 4, phase);
      stimulus.mark_jumps(branches[0], phase);
      jump_at(c);
      swaps++;
    end
    foreach (edges_missed[e])
      missed += edges_missed[e] > 0;
    $display("delay jumps: %0d switches, %0d of 64 cases left, blanking edges missed for %0d of %0d elements",
             swaps, stimulus.jumps_left(), missed, ELEMENTS);
    if (stimulus.jumps_left() > 0)
      fail($sformatf("bench: %0d coarse-delay change cases not covered", stimulus.jumps_left()));
  endtask

  // Coarse delays at the limits and beyond them, clamped (R9)
  task automatic test_delay_limits();
    int limits[ELEMENTS] = '{D_MIN, D_MAX, D_MIN - 1, D_MAX + 1, 0, 511, 2, D_MAX + 2, 1, 300, 400, D_MIN + 1,
                             D_MAX - 1, 256, 257, 100, 3, D_MAX + 3, 320, 480, 255, 6, 7, 8, 9, 250, 251, 252,
                             253, 254, 128, 64};
    power_up();
    start_traffic();
    stimulus.draw(D_MIN, D_MAX);
    foreach (limits[e])
      stimulus.delay[e] = limits[e];
    load_config();
    switch_and_settle(2 * (D_MAX + 40));

    // Values that clamp to the active delay do not blank; the others move by larger steps
    step("second switch from the limits");
    foreach (limits[e]) begin
      int active = clamp_delay(limits[e]);
      if (active == D_MAX)
        stimulus.delay[e] = (e % 2) ? 511 : D_MAX + 1 + e;
      else if (active == D_MIN)
        stimulus.delay[e] = e % D_MIN;
      else
        stimulus.delay[e] = (limits[e] + 97) % 512;
    end
    load_config();
    switch_and_settle(2 * (D_MAX + 40));
  endtask

  // Gaps in both streams, elem_valid on the odd cycle, and the lock on either valid
  task automatic test_stream_phase();
    longint first_accepted;

    power_up();
    stimulus.draw(D_MIN, 40);
    load_config();

    step("lock by bsum_in_valid alone, then gaps in both streams");
    bsum_enable = 1;
    core_wait(30);
    elem_enable = 1;
    elem_gap_percent = 30;
    bsum_gap_percent = 20;
    core_wait(50);

    step("elem_valid on odd cycles");
    for (int n = 0; n < 3; n++) begin
      longint c = core_cycle + 5;
      if (even_cycle(c))
        c++;
      elem_valid_plan[c] = 1;
      core_wait(40);
    end
    switch_and_settle(800);

    step("statuses read back");
    stimulus.draw(D_MIN, 40);
    load_config();
    switch_and_settle(400);

    step("lock by elem_valid alone, odd-cycle sample right after it");
    bsum_enable = 0;
    elem_enable = 0;
    first_accepted = core_reset_at(core_cycle + 10, 3);
    core_wait_until(first_accepted + 20);
    elem_valid_plan[core_cycle + 3] = 1;
    elem_valid_plan[core_cycle + 4] = 1;
    core_wait(10);
    elem_enable = 1;
    bsum_enable = 1;
    core_wait(100);
    elem_valid_plan[core_cycle + (even_cycle(core_cycle + 4) ? 5 : 4)] = 1;
    switch_and_settle(600);

    step("statuses read back");
    stimulus.draw(D_MIN, 40);
    load_config();
    switch_and_settle(400);
  endtask

  // Full-scale input on the fractional phases, and beam sums at the wrap
  task automatic test_saturation();
    power_up();
    elem_kind = ELEM_FULL_SCALE;
    bsum_kind = BSUM_WRAP;
    start_traffic();
    stimulus.draw(D_MIN, 30);
    stimulus.draw_fractional();
    load_config();
    switch_and_settle(1200);

    step("new delays, previous image read back");
    stimulus.draw(D_MIN, 30);
    stimulus.draw_fractional();
    load_config();
    switch_and_settle(600);
  endtask

  // ----------------------------------------------------------------------
  // Contribution from the first matrix load after a core reset

  // Beam sample of a switch requested in cycle c
  function automatic longint switch_sample(longint c);
    return (c + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2;
  endfunction

  // Cycle in which a word of beam sample m leaves at bsum_out
  function automatic longint output_cycle(longint m, int odd);
    return branches[0].lock_cycle + 2 * m + odd + BSUM_LATENCY;
  endfunction

  // bsum_out equals its input from output cycle c on, until the run sets zero_until again
  function automatic void watch_zero(longint c);
    zero_from = c;
    zero_until = longint'(1) << 62;
  endfunction

  // Both words of beam samples first to last, each judged against the
  // model, pass unchanged before sample start and with a contribution from it on
  task automatic check_contribution(longint first, longint last, longint start, string what);
    int added = 0;
    core_wait_until(output_cycle(last, 1));
    for (longint m = first; m <= last; m++)
      for (int odd = 0; odd < 2; odd++) begin
        longint c = output_cycle(m, odd);
        bit unchanged = output_history[c % HISTORY] == input_history[(c - BSUM_LATENCY) % HISTORY];
        string word = $sformatf("sample %0d, beams %0d-%0d", m, 8 * odd, 8 * odd + 7);
        if (!judged_history[c % HISTORY])
          fail($sformatf("bench: %s: the word of %s was not judged", what, word));
        else if (unchanged != (m < start))
          fail($sformatf("%s: %s passes %s a contribution, switch sample %0d", what, word,
                         unchanged ? "without" : "with", start));
        added += !unchanged;
      end
    step($sformatf("%s: samples %0d to %0d, %0d of %0d words with a contribution", what, first, last, added,
                   2 * (last - first + 1)));
  endtask

  function automatic string status_name(int status);
    case (status)
      STATUS_ACCEPTED: return "accepted_toggle";
      STATUS_REFUSED: return "refused_toggle";
      STATUS_PHASE_ERROR: return "phase_error_toggle";
    endcase
    if (status % 2 == 0)
      return $sformatf("tile %0d ready", tile_of_ring_order((status - 4) / 2));
    return $sformatf("tile %0d swap_toggle", tile_of_ring_order((status - 4) / 2));
  endfunction

  function automatic void clear_readback();
    foreach (readback_seen[s])
      readback_seen[s] = 0;
  endfunction

  function automatic void check_readback(int status, logic expected, string what);
    if (!readback_seen[status])
      fail($sformatf("bench: %s: %s not read back", what, status_name(status)));
    else if (readback[status] !== expected)
      fail($sformatf("%s: %s read back as %b, expected %b", what, status_name(status), readback[status], expected));
  endfunction

  function automatic void check_ready_readback(logic expected, string what);
    for (int k = 0; k < TILES; k++)
      check_readback(chip_reference::ready_status(k), expected, what);
  endfunction

  // A switch well away from ring activity, whose sample S must start the contribution
  task automatic first_switch(string what);
    longint c = core_cycle + 2;
    longint first;
    request_at(c);
    expect_decision(c, ACCEPT, what);
    first = switch_sample(c);
    zero_until = output_cycle(first, 0);
    check_contribution(first - 4, first + 3, first, what);
  endtask

  // Both halves of the beam samples around S of the first accepted switch,
  // after power-up and after core resets in mid-traffic, with the request on
  // either phase of the sample
  task automatic test_first_switch();
    longint first_accepted;

    power_up();
    start_traffic();
    watch_zero(core_cycle);
    stimulus.draw_distinct();
    load_config();
    first_switch("first switch after power-up");
    core_wait(200);

    for (int n = 0; n < 4; n++) begin
      step($sformatf("core reset in mid-traffic, switch %0d cycles after the lock", 150 + n));
      first_accepted = core_reset_at(core_cycle + 2, 2 + n % 2);
      core_wait_until(first_accepted);
      watch_zero(first_accepted + BSUM_LATENCY);
      core_wait(148 + n);
      first_switch("first switch after a core reset");
      core_wait(200);
    end

    // The windows still hold taps from before the reset here, so the tiles
    // start one sample apart from S on, which the model judges word by word
    step("core reset in mid-traffic, switch in the lock cycle");
    first_accepted = core_reset_at(core_cycle + 2, 3);
    request_at(first_accepted);
    core_wait_until(first_accepted);
    watch_zero(first_accepted + BSUM_LATENCY);
    expect_decision(first_accepted, ACCEPT, "switch in the lock cycle");
    zero_until = output_cycle(switch_sample(first_accepted), 0);
    core_wait(300);

    step("second switch, new contents");
    stimulus.draw_distinct();
    load_config();
    switch_and_settle(300);
  endtask

  // A core reset alone in mid-traffic, read back as eight tiles not ready,
  // and the contribution from the next switch on
  task automatic test_core_reset_alone();
    longint first_accepted;

    power_up();
    start_traffic();
    stimulus.draw_distinct();
    load_config();
    switch_and_settle(300);

    step("core reset alone in mid-traffic");
    first_accepted = core_reset_at(core_cycle + 2, 3);
    core_wait_until(first_accepted);
    watch_zero(first_accepted + BSUM_LATENCY);
    core_wait(200);

    step("load after the core reset");
    clear_readback();
    stimulus.draw_distinct();
    load_config();
    check_ready_readback(0, "load after a core reset alone");
    first_switch("first switch after a core reset alone");
    core_wait(300);

    step("load after the switch");
    clear_readback();
    stimulus.draw_distinct();
    load_config();
    check_ready_readback(1, "load after the first switch");
    check_readback(STATUS_ACCEPTED, 1, "load after the first switch");
    switch_and_settle(300);
  endtask

  // Refused switches leave the chip without a contribution: before the first
  // load, during a burst, in a paused burst and after a ring reset
  task automatic test_refused_switch();
    ring_vector_t vector;
    longint first_accepted;

    power_up();
    start_traffic();
    watch_zero(core_cycle);
    switch_and_settle(200, REFUSE, "switch before the first load");

    step("switch during a burst");
    stimulus.draw_distinct();
    vector = stimulus.image();
    ring.burst(vector, 0, RING_BITS / 2);
    while (ring.entries.size() > 2 * SLOW_BITS)
      @(ring_done);
    switch_and_settle(0, REFUSE, "switch during the first load");

    step("switch in a paused burst");
    ring.idle(20);
    ring.burst(vector, RING_BITS / 2, RING_BITS - RING_BITS / 2);
    while (ring.entries.size() > RING_BITS - RING_BITS / 2 + 10)
      @(ring_done);
    switch_and_settle(0, REFUSE, "switch during a pause of the first load");
    wait_ring_idle();
    core_wait(100);
    first_switch("switch after the refused ones");
    core_wait(200);

    step("core reset, switches during a burst and after a ring reset");
    first_accepted = core_reset_at(core_cycle + 2, 3);
    core_wait_until(first_accepted);
    watch_zero(first_accepted + BSUM_LATENCY);
    core_wait(100);
    stimulus.draw_distinct();
    ring.burst(stimulus.image());
    while (ring.entries.size() > RING_BITS / 2)
      @(ring_done);
    switch_and_settle(0, REFUSE, "switch during a load after a core reset");
    wait_ring_idle();
    ring.hold(3, 1, 0);
    ring.idle(RESET_DELAY + 4);
    wait_ring_idle();
    switch_and_settle(200, REFUSE, "switch after a ring reset, after a core reset");

    step("load after the refused switches");
    clear_readback();
    stimulus.draw_distinct();
    load_config();
    check_ready_readback(0, "load after refused switches");
    check_readback(STATUS_ACCEPTED, 0, "load after refused switches");
    first_switch("switch after the refused ones");
    core_wait(200);
  endtask

  // Scan shift after the chip contributed: random scan inputs, requests and
  // ring traffic with both clocks running, then both resets. Only the clock
  // gates see scan_en, so every gated register takes new values meanwhile.
  task automatic test_scan_reset();
    longint first_accepted;

    power_up();
    start_traffic();
    stimulus.draw_distinct();
    load_config();
    switch_and_settle(300);

    // The tiles assert that both words of a sample see one matrix, which the
    // open gates break. Words stay odd until the lock, so the streams stop
    // and a core reset unlocks the phase before scan_en rises.
    step("core reset, streams off, scan shift");
    elem_enable = 0;
    bsum_enable = 0;
    first_accepted = core_reset_at(core_cycle + 2, 3);
    core_wait_until(first_accepted + 10);
    scan_en = 1'b1;
    foreach (branches[n])
      branches[n].scan_shift();
    for (int n = 0; n < 40; n++) begin
      ring_entry_t entry = '{reset: 0, fast: 0, en: 1'($urandom_range(1)), data: 1'($urandom_range(1))};
      ring.entries.push_back(entry);
    end
    for (longint c = core_cycle + 4; c < core_cycle + 760; c += 2 + $urandom_range(40))
      request_at(c);
    core_wait(800);
    scan_en = 1'b0;
    foreach (branches[n])
      branches[n].scan_shift();
    core_wait(4);

    power_up();
    start_traffic();
    watch_zero(core_cycle);
    clear_readback();
    stimulus.draw_distinct();
    load_config();
    check_ready_readback(0, "first load after scan shift");
    first_switch("first switch after scan shift");
    core_wait(300);

    clear_readback();
    stimulus.draw_distinct();
    load_config();
    check_ready_readback(1, "load after the first switch");
    switch_and_settle(300);
  endtask

  // One request per load at each clk_core cycle from -50 to +50 ns
  // around the fall of the early busy flag, after a core reset during the
  // load. The outcome shows as all tiles or none, and the next load reads
  // back the same outcome in the toggles and the ready bits.
  task automatic test_flag_fall_load();
    longint request = -1;
    int previous = -1;
    int accepted = 0;
    int refused = 0;
    real fast_period = ring.fast_period;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN + 1, 40);
    load_config();

    // Each burst runs fast from its third bit to its fourth last, so the
    // flags rise and fall at the ring period. The previous request lies more
    // than 100 ns before the first shift, so its swap has long completed.
    if (ring.fast_period == FAST_RING_PERIOD)
      ring.fast_period = FLAG_FAST_RING_PERIOD;
    ring.lead_slow_bits = 2;
    ring.tail_slow_bits = 4;

    for (int offset = -FLAG_OFFSET; offset <= FLAG_OFFSET + 1; offset++) begin
      real t_fall;
      longint first_accepted;
      longint first;
      int outcome;
      string what;

      @(ring_done);
      zero_until = 0;
      clear_readback();
      ring.idle(4);
      stimulus.draw(D_MIN + 1, 40);
      ring.burst(stimulus.image());
      t_fall = ring_edge_ahead(ring.last_enabled() + 6);
      request = cycle_near(t_fall + offset * core_period);
      if (offset <= FLAG_OFFSET)
        request_at(request);

      // The statuses are taken at the start of the burst, before the reset
      ring_wait(10);
      quiet_core_reset(3, first_accepted);
      core_wait(2);
      first = switch_sample(request);
      watch_zero(first_accepted + BSUM_LATENCY);
      if (offset <= FLAG_OFFSET)
        zero_until = output_cycle(first, 0);
      wait_ring_idle();

      what = $sformatf("load %0d", offset + FLAG_OFFSET);
      if (previous >= 0) begin
        check_ready_readback(previous, what);
        check_readback(STATUS_ACCEPTED, previous, what);
        check_readback(STATUS_REFUSED, !previous, what);
      end
      if (offset > FLAG_OFFSET)
        break;
      if (branches[0].early_fall < t_fall - 0.001 || branches[0].early_fall > t_fall + 0.001)
        fail($sformatf("bench: early flag fell at %0.3f ns, the request was aimed at %0.3f ns", branches[0].early_fall,
                       t_fall));

      what = $sformatf("request %0d cycles from the fall of the early flag", offset);
      core_wait_until(output_cycle(first + 3, 1));
      outcome = branches[0].decision_of(request);
      foreach (branches[n])
        if (branches[n].decision_of(request) != outcome)
          outcome = -1;
      if (outcome < 0) begin
        fail($sformatf("%s: the data leaves the outcome open", what));
        outcome = 0;
      end
      if (offset < -SYNC_MARGIN && outcome)
        fail($sformatf("%s: accepted", what));
      if (offset > SYNC_MARGIN && !outcome)
        fail($sformatf("%s: refused", what));
      check_contribution(first - 3, first + 3, outcome ? first : first + 4, what);
      accepted += outcome;
      refused += !outcome;
      previous = outcome;
    end
    $display("flag fall after a load: %0d requests accepted, %0d refused", accepted, refused);
    zero_until = 0;
    ring.fast_period = fast_period;
    ring.lead_slow_bits = SLOW_BITS;
    ring.tail_slow_bits = SLOW_BITS;
  endtask

  // The same around the fall of the early flag after a ring reset. The ring
  // is not loaded then, so every request is refused and the chip stays
  // without a contribution.
  task automatic test_flag_fall_reset();
    longint first_accepted;

    power_up();
    start_traffic();
    stimulus.draw(D_MIN + 1, 40);
    load_config();
    switch_and_settle(200);
    quiet_core_reset(3, first_accepted);
    watch_zero(first_accepted + BSUM_LATENCY);
    core_wait(100);

    for (int offset = -FLAG_OFFSET; offset <= FLAG_OFFSET; offset++) begin
      real t_fall;
      longint request;

      @(ring_done);
      ring.hold(2, 1, 0);
      ring.idle(RESET_DELAY + 5);
      t_fall = ring_edge_ahead(2 + RESET_DELAY + 3);
      request = cycle_near(t_fall + offset * core_period);
      request_at(request);
      while (ring.entries.size() > 0)
        @(ring_done);
      core_wait_until(request + DECISION_LAG + 1);
      check_decision(request, REFUSE, $sformatf("request %0d cycles from the fall of the early flag after a ring reset",
                                                offset));
      if (branches[0].early_fall < t_fall - 0.001 || branches[0].early_fall > t_fall + 0.001)
        fail($sformatf("bench: early flag fell at %0.3f ns, the request was aimed at %0.3f ns", branches[0].early_fall,
                       t_fall));
    end
    core_wait(100);

    step("load after the ring resets");
    clear_readback();
    stimulus.draw(D_MIN + 1, 40);
    load_config();
    check_ready_readback(0, "load after the ring resets");
    check_readback(STATUS_ACCEPTED, 0, "load after the ring resets");
    check_readback(STATUS_REFUSED, (2 * FLAG_OFFSET + 1) % 2, "load after the ring resets");
    first_switch("switch after the ring resets");
    core_wait(200);
  endtask

  // ----------------------------------------------------------------------
  // Main

  function automatic int name_seed(string name);
    int seed = 17;
    for (int n = 0; n < name.len(); n++)
      seed = seed * 31 + int'(name[n]);
    return seed;
  endfunction

  initial begin
    int seed;
    real ring_period;
    chip_reference first;
    string tests[$];
    int name_start = 0;

    if ($value$plusargs("test=%s", run_name))
      ;
    for (int n = 0; n <= run_name.len(); n++)
      if (n == run_name.len() || run_name[n] == ",") begin
        tests.push_back(run_name.substr(name_start, n - 1));
        name_start = n + 1;
      end
    test_name = tests[0];
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if ($value$plusargs("ring_period_ns=%f", ring_period)) begin
      ring.period = ring_period;
      ring.fast_period = ring_period;
      ring_half = ring_period / 2;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(run_name);
    void'($urandom(seed));
    first = new();
    first.core_period = core_period;
    branches.push_back(first);

    // The model's sizes follow the design's own package
    if (WINDOW_DEPTH != cuanza_pkg::WINDOW_DEPTH || RING_BITS != cuanza_pkg::RING_LENGTH)
      fail($sformatf("bench: model window depth %0d and ring length %0d, design %0d and %0d", WINDOW_DEPTH,
                     RING_BITS, cuanza_pkg::WINDOW_DEPTH, cuanza_pkg::RING_LENGTH));

    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(WATCHDOG_NS * tests.size() * ring.fast_period / FAST_RING_PERIOD);
        $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, $realtime / 1000.0);
        $fatal(1, "watchdog");
      end
    join_none

    // A run may hold several tests, each from its own power-up
    foreach (tests[n]) begin
      test_name = tests[n];
      case (test_name)
        "workload": test_workload();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "switch_sweep": test_switch_sweep();
        "switch_reset": test_switch_reset();
        "stale_history": test_stale_history();
        "ring_readback": test_ring_readback();
        "delay_jumps": test_delay_jumps();
        "delay_limits": test_delay_limits();
        "stream_phase": test_stream_phase();
        "saturation": test_saturation();
        "first_switch": test_first_switch();
        "core_reset_alone": test_core_reset_alone();
        "refused_switch": test_refused_switch();
        "scan_reset": test_scan_reset();
        "flag_fall_load": test_flag_fall_load();
        "flag_fall_reset": test_flag_fall_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = run_name;

    $display("%s: %0d cycles, %0d words checked (%0d valid), %0d ring_out bits checked, %0d decisions checked",
             run_name, core_cycle, words_checked, valid_words_checked, ring_bits_checked, decisions_checked);
    $display("%s: %0d status bits taken just after a ring reset checked, loaded among them as 0 %0d times", run_name,
             reset_captures_checked, loaded_cleared_checked);
    $display("%s: %0d words checked to pass without a contribution", run_name, zero_words_checked);
    if (words_checked < 1000 || valid_words_checked < 500)
      fail("bench: too few beam-sum words checked");
    if (ring_bits_checked < min_ring_bits)
      fail("bench: too few ring_out bits checked");
    if (failures > 0)
      $fatal(1, "BENCH FAIL %s: %0d mismatches", run_name, failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
