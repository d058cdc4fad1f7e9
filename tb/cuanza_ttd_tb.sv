// Self-checking bench of cuanza_ttd against the chip reference model
`timescale 1ns / 1ps

module cuanza_ttd_tb;
  import reference_pkg::*;
  import chip_reference_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real FAST_RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.37;
  localparam int MAX_BRANCHES = 16;
  localparam int MAX_REPORTS = 10;
  localparam int HISTORY = 4096;

  // Traffic kinds
  localparam int ELEM_RANDOM = 0;
  localparam int ELEM_ZERO = 1;
  localparam int ELEM_FULL_SCALE = 2;
  localparam int BSUM_RANDOM = 0;
  localparam int BSUM_ZERO = 1;
  localparam int BSUM_WRAP = 2;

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

  // Run state
  string test_name = "workload";
  real core_period = 1.0;
  real ring_half = RING_PERIOD / 2;
  real ring_half_request = RING_PERIOD / 2;
  real ring_next_edge = 0.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int failures = 0;
  event core_done;
  event ring_done;
  chip_reference branches[$];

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
  bit [511:0] elem_data_plan[longint];

  // Ring drive plan: bit 1 is ring_en, bit 0 is ring_in
  bit ring_rst_drive = 0;
  bit [1:0] ring_queue[$];

  // Histories for the measured figures, by cycle modulo HISTORY
  bit [319:0] input_history[HISTORY];
  bit [319:0] output_history[HISTORY];
  bit [319:0] expected_history[HISTORY];
  bit expected_known[HISTORY];
  longint words_checked = 0;
  longint valid_words_checked = 0;

  // Configuration written into the ring
  int config_delay[ELEMENTS];
  int config_tap[TILES][TILE_ELEMENTS][BEAMS];

  // ----------------------------------------------------------------------
  // Reporting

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
  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2) clk_core = 1'b0;
      #(core_period / 2) clk_core = 1'b1;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE);
    ring_half = ring_half_request;
    ring_next_edge = $realtime + ring_half;
    ring_clk = 1'b0;
    forever begin
      #(ring_half) ring_clk = 1'b1;
      #(ring_half);
      ring_half = ring_half_request;
      ring_next_edge = $realtime + ring_half;
      ring_clk = 1'b0;
    end
  endtask

  function automatic real core_edge_time(longint c);
    return (c + 1) * core_period;
  endfunction

  function automatic longint cycle_near(real t);
    return longint'($floor(t / core_period + 0.5)) - 1;
  endfunction

  // Time of the ring edge j ticks after the last prepared one, with the requested period from the next negedge on
  function automatic real ring_edge_ahead(int j);
    return ring_next_edge + ring_half + ring_half_request + (j - 1) * 2 * ring_half_request;
  endfunction

  // ----------------------------------------------------------------------
  // Core domain: check, drive, model

  function automatic bit model_locked();
    return branches[0].locked && branches[0].core_accepting;
  endfunction

  function automatic bit [511:0] next_elem_data();
    bit [511:0] data;
    for (int n = 0; n < 16; n++)
      data[32 * n +: 32] = $urandom;
    if (elem_kind == ELEM_ZERO)
      data = '0;
    if (elem_kind == ELEM_FULL_SCALE)
      for (int n = 0; n < 64; n++)
        data[8 * n +: 8] = data[8 * n] ? 8'h7f : 8'h80;
    return data;
  endfunction

  function automatic bit [319:0] next_bsum_data();
    bit [319:0] data;
    for (int n = 0; n < 10; n++)
      data[32 * n +: 32] = $urandom;
    if (bsum_kind == BSUM_ZERO)
      data = '0;
    if (bsum_kind == BSUM_WRAP)
      for (int n = 0; n < 16; n++) begin
        int offset = $urandom_range(20000);
        case ($urandom_range(3))
          0: data[20 * n +: 20] = 20'h7ffff - 20'(offset);
          1: data[20 * n +: 20] = 20'h80000 + 20'(offset);
          2: data[20 * n +: 20] = 20'hfffff - 20'(offset);
          default: data[20 * n +: 20] = 20'(offset);
        endcase
      end
    return data;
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

    foreach (branches[n]) begin
      bit valid_known;
      bit valid;
      bit data_known;
      bit [319:0] data;
      bit have_sum;
      int sum_i[SLOTS];
      int sum_q[SLOTS];
      longint input_cycle;
      branches[n].expected_word(valid_known, valid, data_known, data, have_sum, sum_i, sum_q, input_cycle);
      if (n == 0) begin
        first_valid_known = valid_known;
        first_valid = valid;
        first_data_known = data_known;
        first_data = data;
        first_input = input_cycle;
        if (input_cycle >= 0) begin
          expected_history[input_cycle % HISTORY] = data;
          expected_known[input_cycle % HISTORY] = data_known;
        end
      end
      if ((!valid_known || observed_valid === valid) && (!data_known || observed_data === data))
        kept.push_back(branches[n]);
    end
    output_history[core_cycle % HISTORY] = observed_data;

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
    bit drive_rst;
    bit drive_elem_valid;
    bit [511:0] drive_elem_data;
    bit drive_bsum_valid;
    bit [319:0] drive_bsum_data;
    bit drive_switch;
    real t_edge = core_edge_time(core_cycle);

    check_core_outputs();

    // Inputs of this cycle
    if (rst_plan.exists(core_cycle)) begin
      rst_drive = rst_plan[core_cycle];
      rst_plan.delete(core_cycle);
    end
    drive_rst = rst_drive;
    drive_elem_valid = 0;
    if (elem_enable) begin
      if (!model_locked())
        drive_elem_valid = 1;
      else
        drive_elem_valid = ((core_cycle - branches[0].lock_cycle) % 2 == 0) && ($urandom_range(99) >= elem_gap_percent);
    end
    if (elem_valid_plan.exists(core_cycle)) begin
      drive_elem_valid = elem_valid_plan[core_cycle];
      elem_valid_plan.delete(core_cycle);
    end
    drive_elem_data = next_elem_data();
    if (elem_data_plan.exists(core_cycle)) begin
      drive_elem_data = elem_data_plan[core_cycle];
      elem_data_plan.delete(core_cycle);
    end
    drive_bsum_valid = bsum_enable && ($urandom_range(99) >= bsum_gap_percent);
    drive_bsum_data = next_bsum_data();
    drive_switch = switch_high.exists(core_cycle);
    if (drive_switch)
      switch_high.delete(core_cycle);

    rst_n = drive_rst;
    elem_valid = drive_elem_valid;
    elem_data = drive_elem_data;
    bsum_in_valid = drive_bsum_valid;
    bsum_in_data = drive_bsum_data;
    beam_switch = drive_switch;
    input_history[core_cycle % HISTORY] = drive_bsum_data;

    foreach (branches[n])
      branches[n].core_step(core_cycle, t_edge, drive_rst, drive_elem_valid, drive_elem_data,
                            drive_bsum_valid, drive_bsum_data, drive_switch);
    settle_decisions();
    core_cycle++;
    ->core_done;
  endtask

  always @(negedge clk_core)
    core_tick();

  // ----------------------------------------------------------------------
  // Ring domain: check, drive, model

  task automatic ring_tick();
    logic observed = ring_out;
    chip_reference kept[$];
    int first_expected = 2;
    bit [1:0] entry;

    foreach (branches[n]) begin
      int expected = branches[n].expected_ring_out();
      if (n == 0)
        first_expected = expected;
      if (expected == 2 || observed === expected[0])
        kept.push_back(branches[n]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("ring cycle %0d (%0.1f ns): ring_out %b expected %0d", ring_cycle, $realtime, observed,
                     first_expected));
      kept.push_back(branches[0]);
    end
    branches = kept;

    if (ring_rst_n !== ring_rst_drive)
      foreach (branches[n])
        branches[n].ring_reset_pin($realtime, ring_rst_drive);
    ring_rst_n = ring_rst_drive;
    entry = {1'b0, 1'($urandom_range(1))};
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    ring_en = entry[1];
    ring_in = entry[0];

    foreach (branches[n]) begin
      branches[n].ring_period = 2 * ring_half;
      branches[n].ring_step(ring_next_edge, ring_rst_drive, entry[1], entry[0]);
    end
    ring_cycle++;
    ->ring_done;
  endtask

  always @(negedge ring_clk)
    ring_tick();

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
    while (ring_queue.size() > 0)
      @(ring_done);
    ring_wait(12);
  endtask

  // Pulse rst_n low for the given number of edges, starting a few cycles ahead; returns the first low cycle
  task automatic core_reset_pulse(int low_cycles, output longint first_low);
    first_low = core_cycle + 2;
    rst_plan[first_low] = 0;
    rst_plan[first_low + low_cycles] = 1;
    core_wait_until(first_low + low_cycles + RESET_DELAY);
  endtask

  task automatic core_reset_and_settle();
    longint first_low;
    core_reset_pulse(3, first_low);
    core_wait(80);
  endtask

  function automatic void request_at(longint c);
    switch_high[c] = 1;
  endfunction

  // A request well away from any ring activity, then time for the switch to settle
  task automatic request_and_settle(int settle);
    request_at(core_cycle + 2);
    core_wait(settle);
  endtask

  task automatic power_up();
    foreach (branches[n])
      branches[n].ring_reset_pin(0.0, 0);
    rst_plan[24] = 1;
    ring_wait(8);
    ring_rst_drive = 1;
    ring_wait(10);
    core_wait_until(40);
  endtask

  task automatic start_traffic();
    elem_enable = 1;
    bsum_enable = 1;
    core_wait(4);
  endtask

  // ----------------------------------------------------------------------
  // Configurations and ring bursts

  function automatic ring_vector_t config_vector();
    ring_vector_t vector;
    for (int q = 0; q < RING_BITS; q++)
      vector[q] = 1'($urandom_range(1));
    for (int e = 0; e < ELEMENTS; e++)
      for (int t = 0; t < DELAY_BITS; t++)
        vector[delay_position(e, t)] = 1'(config_delay[e] >> t);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          for (int t = 0; t < TAP_BITS; t++)
            vector[tap_position(k, i, b, t)] = 1'(config_tap[k][i][b] >> t);
    return vector;
  endfunction

  function automatic void random_config(int delay_low, int delay_high);
    for (int e = 0; e < ELEMENTS; e++)
      config_delay[e] = $urandom_range(delay_high, delay_low);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          config_tap[k][i][b] = $urandom_range(TAPS - 1);
  endfunction

  // Queue a burst of L bits, first bit first; each entry may be preceded by idle cycles
  function automatic void queue_burst(ring_vector_t vector);
    for (int n = 0; n < RING_BITS; n++)
      ring_queue.push_back({1'b1, vector[RING_BITS - 1 - n]});
  endfunction

  // Run the queued burst; the fast period covers all but its first and last bits
  task automatic run_burst(bit fast);
    int total = ring_queue.size();
    if (fast) begin
      while (ring_queue.size() > total - 12)
        @(ring_done);
      ring_half_request = FAST_RING_PERIOD / 2;
      while (ring_queue.size() > 24)
        @(ring_done);
      ring_half_request = RING_PERIOD / 2;
    end
    wait_ring_idle();
  endtask

  task automatic ring_load(bit fast);
    queue_burst(config_vector());
    run_burst(fast);
  endtask

  // ----------------------------------------------------------------------
  // Measured figures

  // Cycles from a word at bsum_in to the output word that carries it
  task automatic measure_bsum_latency(output int latency);
    longint marker = core_cycle + 4;
    latency = -1;
    core_wait_until(marker + 2 * BSUM_LATENCY + 4);
    if (!expected_known[marker % HISTORY]) begin
      fail("bench: no model word for the latency marker");
      return;
    end
    for (longint c = marker + 1; c <= marker + 2 * BSUM_LATENCY; c++)
      if (output_history[c % HISTORY] == expected_history[marker % HISTORY]) begin
        latency = int'(c - marker);
        break;
      end
    if (latency < 0)
      fail("the bsum_in marker word never reached bsum_out");
  endtask

  // ----------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int latency;
    int impulse_element = 1;
    int impulse_beam = 11;
    int impulse_tile;
    longint window_start;
    longint window_words;
    longint window_cycles;
    longint impulse_cycle;
    longint arrival;

    power_up();
    start_traffic();

    // Distinct delays, and a permutation of the taps over the beams of each element
    for (int e = 0; e < ELEMENTS; e++)
      config_delay[e] = D_MIN + 8 * ((e * 13) % ELEMENTS) + $urandom_range(7);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          config_tap[k][i][b] = (7 * b + 3 * element_of(k, i)) % TAPS;
    ring_load(0);
    request_and_settle(2 * (D_MAX + 40));

    // Steady state over every cycle of the window
    window_start = core_cycle;
    window_words = valid_words_checked;
    core_wait(4000);
    window_cycles = core_cycle - window_start;
    window_words = valid_words_checked - window_words;
    $display("FIGURE pairs_per_cycle %0d", (window_words * ELEMENTS * SLOTS) / window_cycles);

    measure_bsum_latency(latency);
    $display("FIGURE bsum_latency_cycles %0d", latency);

    // Impulse on one element, tap 0 of beam 11, all else zero
    elem_kind = ELEM_ZERO;
    core_wait(2 * (D_MAX + 20));
    impulse_cycle = core_cycle + 3;
    if ((impulse_cycle - branches[0].lock_cycle) % 2 != 0)
      impulse_cycle++;
    elem_data_plan[impulse_cycle] = 512'(16'h6440) << (16 * impulse_element);
    core_wait_until(impulse_cycle + 2 * config_delay[impulse_element] + 80);
    impulse_tile = tile_of_element(impulse_element);
    arrival = -1;
    for (longint c = impulse_cycle; c < impulse_cycle + 2 * config_delay[impulse_element] + 40; c++) begin
      bit [319:0] difference;
      for (int s = 0; s < SLOTS; s++)
        difference[40 * s +: 40] = {output_history[(c + latency) % HISTORY][40 * s + 20 +: 20] - input_history[c % HISTORY][40 * s + 20 +: 20],
                                    output_history[(c + latency) % HISTORY][40 * s +: 20] - input_history[c % HISTORY][40 * s +: 20]};
      if ((c - branches[0].lock_cycle) % 2 == 1 && difference[40 * (impulse_beam - 8) +: 40] != 0) begin
        arrival = c;
        break;
      end
    end
    if (arrival < 0) begin
      fail("the element impulse never reached its beam");
    end else begin
      // Tile k adds a word 17 - 2k cycles before it leaves, from N = m + k - 5 and the latency formula
      longint adder_cycle = arrival + latency - (BSUM_LATENCY - 3 - 2 * impulse_tile);
      $display("FIGURE elem_latency_cycles %0d", adder_cycle - impulse_cycle - 2 * config_delay[impulse_element]);
    end
    elem_kind = ELEM_RANDOM;
    core_wait(200);
  endtask

  task automatic test_core_reset();
    longint first_low;
    longint first_accepted;

    power_up();
    start_traffic();
    random_config(D_MIN, 60);
    ring_load(1);
    request_and_settle(600);

    // A request and words in the last accepted cycle, then a request in the first accepted cycle
    first_low = core_cycle + 10;
    rst_plan[first_low] = 0;
    rst_plan[first_low + 3] = 1;
    request_at(first_low + RESET_DELAY - 1);
    first_accepted = first_low + 3 + RESET_DELAY;
    request_at(first_accepted);
    core_wait_until(first_accepted + 800);

    // The shortest reset, with the request again in the first accepted cycle
    first_low = core_cycle + 10;
    rst_plan[first_low] = 0;
    rst_plan[first_low + 2] = 1;
    first_accepted = first_low + 2 + RESET_DELAY;
    request_at(first_accepted);
    core_wait_until(first_accepted + 600);

    // A request high through the reset has no rising edge in the first accepted cycle
    first_low = core_cycle + 10;
    rst_plan[first_low] = 0;
    rst_plan[first_low + 4] = 1;
    first_accepted = first_low + 4 + RESET_DELAY;
    for (longint c = first_low + 1; c <= first_accepted + 2; c++)
      request_at(c);
    request_at(first_accepted + 40);
    core_wait_until(first_accepted + 600);

    // Read the statuses back while loading new contents, then use them
    random_config(D_MIN, 80);
    ring_load(1);
    request_and_settle(600);
  endtask

  task automatic test_ring_reset();
    ring_vector_t vector;
    int sent;

    power_up();
    start_traffic();
    random_config(D_MIN, 60);
    ring_load(1);
    request_and_settle(300);

    // Ring reset in the middle of a load, ring_en held high across its end
    random_config(D_MIN, 60);
    vector = config_vector();
    queue_burst(vector);
    ring_half_request = FAST_RING_PERIOD / 2;
    while (ring_queue.size() > RING_BITS - 1000)
      @(ring_done);
    ring_half_request = RING_PERIOD / 2;
    ring_wait(2);
    ring_rst_drive = 0;
    ring_wait(4);
    ring_rst_drive = 1;
    ring_wait(RESET_DELAY + 6);
    sent = RING_BITS - ring_queue.size();
    ring_queue.delete();
    ring_queue.push_back(2'b00);
    ring_wait(20);

    // The rest of the load leaves the ring not loaded
    for (int n = sent; n < RING_BITS; n++)
      ring_queue.push_back({1'b1, vector[RING_BITS - 1 - n]});
    run_burst(1);
    request_and_settle(200);

    // A full load makes it accepted again
    ring_load(1);
    request_and_settle(300);

    // Ring reset while idle: the datapath carries on, and the ring must be loaded again
    ring_rst_drive = 0;
    ring_wait(3);
    ring_rst_drive = 1;
    ring_wait(20);
    request_and_settle(200);
    random_config(D_MIN, 60);
    ring_load(1);
    request_and_settle(300);
  endtask

  // Requests every two cycles from the start offset to +50 ns around a ring edge time
  function automatic void request_train(real t_edge, int start);
    for (int offset = start; offset <= 50; offset += 2) begin
      longint c = cycle_near(t_edge + offset * core_period);
      if (c > core_cycle + 1)
        request_at(c);
    end
  endfunction

  task automatic test_switch_ring();
    int rise_start[4] = '{-50, -49, -4, -3};
    int fall_start[4] = '{-50, -49, -50, -49};

    power_up();
    start_traffic();
    random_config(D_MIN + 1, 40);
    ring_load(1);

    for (int trial = 0; trial < 4; trial++) begin
      real t_rise;
      real t_fall;
      int idle = 8;

      // Defaults active, so that an accepted request shows in the data
      core_reset_and_settle();
      random_config(D_MIN + 1, 40);

      @(ring_done);
      for (int n = 0; n < idle; n++)
        ring_queue.push_back(2'b00);
      queue_burst(config_vector());
      t_rise = ring_edge_ahead(idle + 1);
      request_train(t_rise, rise_start[trial]);

      while (ring_queue.size() > RING_BITS - 12)
        @(ring_done);
      ring_half_request = FAST_RING_PERIOD / 2;
      while (ring_queue.size() > 30)
        @(ring_done);
      ring_half_request = RING_PERIOD / 2;

      // The early flag falls six edges after the last bit is sampled
      t_fall = ring_edge_ahead(ring_queue.size() + 6);
      request_train(t_fall, fall_start[trial]);
      wait_ring_idle();
      core_wait(300);
    end

    // Statuses of the last trial, read back after a quiet time
    core_wait(300);
    random_config(D_MIN + 1, 40);
    ring_load(1);
    request_and_settle(300);
  endtask

  task automatic test_delay_limits();
    int limits[32] = '{D_MIN, D_MAX, D_MIN - 1, D_MAX + 1, 0, 511, 2, 261, 1, 300, 400, 5, 258, 256, 257, 100,
                       3, 262, 320, 480, 255, 6, 7, 8, 9, 250, 251, 252, 253, 254, 128, 64};
    power_up();
    start_traffic();
    random_config(D_MIN, D_MAX);
    for (int e = 0; e < ELEMENTS; e++)
      config_delay[e] = limits[e];
    ring_load(1);
    request_and_settle(2 * (D_MAX + 40));

    // Values that clamp to the active delay do not blank; the others move by bigger steps
    for (int e = 0; e < ELEMENTS; e++) begin
      int active = clamp_delay(limits[e]);
      if (active == D_MAX)
        config_delay[e] = (e % 2) ? 511 : D_MAX + 1 + e;
      else if (active == D_MIN)
        config_delay[e] = e % 4;
      else
        config_delay[e] = (limits[e] + 97) % 512;
    end
    ring_load(1);
    request_and_settle(2 * (D_MAX + 40));
  endtask

  // Every (old mod 4, new mod 4, switch sample mod 4) with old != new, up and down
  task automatic test_delay_jumps();
    bit covered[4][4][4][2];
    int remaining;
    int swaps = 0;

    power_up();
    start_traffic();
    random_config(20, 200);
    ring_load(1);
    request_and_settle(2 * (D_MAX + 40));

    remaining = 4 * 3 * 4 * 2;
    while (remaining > 0 && swaps < 8) begin
      int phase_base;
      longint c_request;
      longint first_sample;

      // Aim the request so that the switch sample S has the wanted phase
      c_request = core_cycle + 30;
      first_sample = (c_request + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2;
      while (first_sample % 4 != swaps % 4) begin
        c_request += 2;
        first_sample = (c_request + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2;
      end

      for (int e = 0; e < ELEMENTS; e++) begin
        int old_delay = branches[0].active_delay(e);
        int old_phase = old_delay % 4;
        int switch_phase = int'((first_sample + tile_of_element(e) - 5) % 4);
        int new_phase = -1;
        int up = 0;
        int candidate;
        for (int d = 1; d < 4 && new_phase < 0; d++)
          for (int direction = 0; direction < 2 && new_phase < 0; direction++) begin
            int phase = (old_phase + d) % 4;
            if (!covered[old_phase][phase][switch_phase][direction]) begin
              new_phase = phase;
              up = direction;
            end
          end
        if (new_phase < 0) begin
          new_phase = (old_phase + 1 + $urandom_range(2)) % 4;
          up = $urandom_range(1);
        end
        begin
          int step_up = (new_phase - old_phase + 4) % 4;
          int step_down = (old_phase - new_phase + 4) % 4;
          if (up && old_delay + step_up > D_MAX)
            up = 0;
          if (!up && old_delay - step_down < D_MIN)
            up = 1;
          if (up)
            candidate = old_delay + step_up + 4 * $urandom_range((D_MAX - old_delay - step_up) / 4);
          else
            candidate = old_delay - step_down - 4 * $urandom_range((old_delay - step_down - D_MIN) / 4);
        end
        if (!covered[old_phase][new_phase][switch_phase][up]) begin
          covered[old_phase][new_phase][switch_phase][up] = 1;
          remaining--;
        end
        config_delay[e] = candidate;
      end
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < TILE_ELEMENTS; i++)
          for (int b = 0; b < BEAMS; b++)
            config_tap[k][i][b] = $urandom_range(TAPS - 1);
      ring_load(1);

      c_request = core_cycle + 30;
      first_sample = (c_request + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2;
      while (first_sample % 4 != swaps % 4) begin
        c_request += 2;
        first_sample = (c_request + SWITCH_LEAD - branches[0].lock_cycle + 1) / 2;
      end
      request_at(c_request);
      core_wait_until(c_request + 200);
      swaps++;
    end
    $display("delay jumps: %0d swaps, %0d of 96 cases left", swaps, remaining);
    if (remaining > 0)
      fail($sformatf("bench: %0d delay jump cases not covered", remaining));
    core_wait(2 * (D_MAX + 20));
  endtask

  task automatic test_reset_history();
    longint first_low;

    power_up();
    start_traffic();
    random_config(200, D_MAX);
    for (int e = 0; e < ELEMENTS; e += 5)
      config_delay[e] = D_MIN + e;
    ring_load(1);
    request_and_settle(2 * (D_MAX + 40));

    // Switch a few samples after the new lock: old history must read as zero
    core_reset_pulse(3, first_low);
    request_at(core_cycle + 10);
    core_wait(2 * (D_MAX + 40));

    // Switch in the lock cycle itself
    first_low = core_cycle + 10;
    rst_plan[first_low] = 0;
    rst_plan[first_low + 2] = 1;
    request_at(first_low + 2 + RESET_DELAY);
    core_wait_until(first_low + 2 * (D_MAX + 40));
  endtask

  task automatic test_stream_gaps();
    power_up();
    random_config(D_MIN, 40);
    ring_load(1);

    // Lock by bsum_in_valid alone
    bsum_enable = 1;
    core_wait(30);
    elem_enable = 1;
    elem_gap_percent = 30;
    bsum_gap_percent = 20;
    core_wait(50);

    // Elements on odd cycles are dropped and flagged
    for (int n = 0; n < 3; n++) begin
      longint c = core_cycle + 5;
      if ((c - branches[0].lock_cycle) % 2 == 0)
        c++;
      elem_valid_plan[c] = 1;
      core_wait(40);
    end
    request_and_settle(1000);

    random_config(D_MIN, 40);
    ring_load(1);
    request_and_settle(600);
  endtask

  task automatic test_saturation();
    power_up();
    elem_kind = ELEM_FULL_SCALE;
    bsum_kind = BSUM_WRAP;
    start_traffic();
    random_config(D_MIN, 30);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          config_tap[k][i][b] = 4 * $urandom_range(3) + 1 + $urandom_range(2);
    ring_load(1);
    request_and_settle(1500);
  endtask

  task automatic test_ring_map();
    ring_vector_t vector;

    power_up();
    start_traffic();

    // ring_en and ring_in start together in the first cycle of each burst
    random_config(D_MIN, 100);
    ring_load(1);
    request_and_settle(400);

    // Read everything back while writing, with pauses and single idle cycles
    random_config(D_MIN, 100);
    vector = config_vector();
    for (int n = 0; n < RING_BITS; n++) begin
      if (n == 700)
        ring_queue.push_back(2'b00);
      if (n == 1500) begin
        ring_queue.push_back(2'b01);
        ring_queue.push_back(2'b00);
      end
      if (n >= 2000 && n < 2040 && n % 2 == 0)
        ring_queue.push_back(2'b00);
      ring_queue.push_back({1'b1, vector[RING_BITS - 1 - n]});
    end
    run_burst(1);
    request_and_settle(400);

    random_config(D_MIN, 100);
    ring_load(1);
    request_and_settle(400);
  endtask

  task automatic test_swap_resets();
    longint c;
    longint first_low;

    power_up();
    start_traffic();
    random_config(D_MIN + 1, 40);
    ring_load(1);

    // Two requests less than 32 cycles apart, and the first one 32 cycles after
    core_reset_and_settle();
    c = core_cycle + 4;
    request_at(c);
    request_at(c + 20);
    request_at(c + 31);
    core_wait_until(c + 200);
    core_reset_and_settle();
    c = core_cycle + 4;
    request_at(c);
    request_at(c + 32);
    core_wait_until(c + 200);

    // A core reset that acts in the middle of an accepted swap
    core_reset_and_settle();
    c = core_cycle + 4;
    request_at(c);
    rst_plan[c + 4] = 0;
    rst_plan[c + 7] = 1;
    core_wait_until(c + 300);
    c = core_cycle + 4;
    request_at(c);
    rst_plan[c + 16] = 0;
    rst_plan[c + 18] = 1;
    core_wait_until(c + 300);

    // A ring reset during an accepted swap: the swap completes
    core_reset_and_settle();
    c = core_cycle + 4;
    request_at(c);
    core_wait_until(c + 5);
    ring_rst_drive = 0;
    ring_wait(3);
    ring_rst_drive = 1;
    ring_wait(20);
    core_wait(200);

    // Statuses read back, then a last switch
    random_config(D_MIN + 1, 40);
    ring_load(1);
    request_and_settle(300);
  endtask

  // ----------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    real watchdog_us = 2000.0;
    chip_reference first;

    if ($value$plusargs("test=%s", test_name))
      ;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    first = new();
    first.core_period = core_period;
    branches.push_back(first);

    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, $realtime / 1000.0);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "switch_ring": test_switch_ring();
      "delay_limits": test_delay_limits();
      "delay_jumps": test_delay_jumps();
      "reset_history": test_reset_history();
      "stream_gaps": test_stream_gaps();
      "saturation": test_saturation();
      "ring_map": test_ring_map();
      "swap_resets": test_swap_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d words checked, %0d valid", test_name, core_cycle, words_checked,
             valid_words_checked);
    if (failures > 0)
      $fatal(1, "BENCH FAIL %s: %0d mismatches", test_name, failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
