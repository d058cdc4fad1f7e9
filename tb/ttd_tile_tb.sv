// Self-checking bench of ttd_tile against the tile reference model
`timescale 1ns / 1ps

module ttd_tile_tb;
  import reference_pkg::*;
  import tile_reference_pkg::*;

  localparam int WORD_BITS = 40 * SLOTS;
  localparam int FEED_BITS = 16 * TILE_ELEMENTS;
  localparam int HISTORY = 64;
  localparam int MAX_REPORTS = 12;
  localparam real POWER_WINDOW_NS = 12000.0;

  // The ring period is 0.32% off 20 ns, so that the two clocks drift against each other
  localparam real RING_PERIOD = 20.064;
  localparam real RING_PHASE = 0.31;

  // Sample kinds
  localparam int FEED_RANDOM = 0;
  localparam int FEED_FULL_SCALE = 1;
  localparam int FEED_SMALL = 2;

  // Beam-sum kinds
  localparam int BSUM_RANDOM = 0;
  localparam int BSUM_WRAP = 1;
  localparam int BSUM_ZERO = 2;

  // One ring_clk cycle of the ring inputs
  typedef struct packed {
    bit reset;
    bit loop;
    bit busy;
    bit en;
    bit data;
  } ring_entry_t;

  // ----------------------------------------------------------------------
  // Stimulus

  class tile_stimulus;
    int taps[TILE_ELEMENTS][BEAMS];

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function bit [WORD_BITS-1:0] bsum_word(int kind);
      bit [WORD_BITS-1:0] word;
      for (int n = 0; n < WORD_BITS / 32; n++)
        word[32 * n +: 32] = $urandom;
      if (kind == BSUM_ZERO)
        word = '0;
      if (kind == BSUM_WRAP)
        for (int n = 0; n < 2 * SLOTS; n++) begin
          int offset = $urandom_range(1500);
          case ($urandom_range(3))
            0: word[20 * n +: 20] = 20'h7ffff - 20'(offset);
            1: word[20 * n +: 20] = 20'h80000 + 20'(offset);
            2: word[20 * n +: 20] = 20'hfffff - 20'(offset);
            default: word[20 * n +: 20] = 20'(offset);
          endcase
        end
      return word;
    endfunction

    function bit [FEED_BITS-1:0] feed_word(int kind);
      bit [FEED_BITS-1:0] word;
      for (int n = 0; n < FEED_BITS / 32; n++)
        word[32 * n +: 32] = $urandom;
      for (int n = 0; n < FEED_BITS / 8; n++) begin
        if (kind == FEED_FULL_SCALE)
          word[8 * n +: 8] = word[8 * n] ? 8'h7f : 8'h80;
        if (kind == FEED_SMALL)
          word[8 * n +: 8] = 8'($signed($urandom_range(12)) - 6);
      end
      return word;
    endfunction

    // A tap index; with a fraction-only bias most picks avoid phase 0
    function int pick_tap(bit past_end, bit fraction);
      int j;
      if (past_end)
        return $urandom_range((1 << TAP_BITS) - 1, TAPS);
      j = $urandom_range(TAPS - 1);
      if (fraction && j % 4 == 0 && chance(85))
        j += 1 + $urandom_range(2);
      return j;
    endfunction

    // Every beam of an element on a tap of its own, all inside the window
    function void distinct_matrix();
      for (int i = 0; i < TILE_ELEMENTS; i++) begin
        int order[$];
        for (int j = 0; j < TAPS; j++)
          order.push_back(j);
        order.shuffle();
        for (int b = 0; b < BEAMS; b++)
          taps[i][b] = order[b % TAPS];
      end
    endfunction

    // Beams b and b + 8 of every element get different taps, at most one of them past the window
    function void random_matrix(bit fraction);
      bit room = TAPS < (1 << TAP_BITS);
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < SLOTS; b++) begin
          bit past_end = room && chance(8);
          taps[i][b] = pick_tap(past_end, fraction);
          do
            taps[i][b + SLOTS] = pick_tap(0, fraction);
          while (taps[i][b + SLOTS] == taps[i][b]);
          if (chance(50)) begin
            int held = taps[i][b];
            taps[i][b] = taps[i][b + SLOTS];
            taps[i][b + SLOTS] = held;
          end
        end
    endfunction

    // Matrix k of a sweep; over k = 0 to 2**TAP_BITS - 1 every element and
    // beam takes every index once, and beams b and b + 8 always differ
    function void sweep_matrix(int k);
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          taps[i][b] = (k + 7 * b + 3 * i) % (1 << TAP_BITS);
    endfunction

    // Segment contents for the matrix; the status positions get random bits
    function bit [SEGMENT_BITS-1:0] segment();
      bit [SEGMENT_BITS-1:0] vector;
      vector[1:0] = 2'($urandom_range(3));
      for (int i = 0; i < TILE_ELEMENTS; i++)
        for (int b = 0; b < BEAMS; b++)
          for (int t = 0; t < TAP_BITS; t++)
            vector[2 + matrix_offset(i, b, t)] = 1'(taps[i][b] >> t);
      return vector;
    endfunction

    function bit [SEGMENT_BITS-1:0] random_segment();
      bit [SEGMENT_BITS-1:0] vector;
      for (int q = 0; q < SEGMENT_BITS; q++)
        vector[q] = 1'($urandom_range(1));
      return vector;
    endfunction
  endclass

  // Ring inputs, one entry per ring_clk cycle
  class ring_schedule;
    ring_entry_t entries[$];

    function void idle(int cycles, bit busy);
      ring_entry_t entry = '{reset: 0, loop: 0, busy: busy, en: 0, data: 0};
      repeat (cycles) entries.push_back(entry);
    endfunction

    function void reset(int cycles, bit busy, bit en);
      ring_entry_t entry = '{reset: 1, loop: 0, busy: busy, en: en, data: 0};
      repeat (cycles) entries.push_back(entry);
    endfunction

    // Shifts vector in, position SEGMENT_BITS - 1 first, so that bit q ends at
    // position q. With loop the data comes from ring_out and the segment turns
    // round, unchanged. A pause of pause_length cycles goes before each bit
    // number listed in pause_at. The late busy flag rises one cycle ahead of
    // the first bit and falls one cycle after the last, as the top drives it;
    // without these cycles the burst joins the entries around it.
    function void burst(bit [SEGMENT_BITS-1:0] vector, int length, bit loop, int pause_at[$], int pause_length,
                        bit busy_ahead = 1, bit busy_after = 1);
      ring_entry_t entry = '{reset: 0, loop: loop, busy: 1, en: 1, data: 0};
      if (busy_ahead)
        idle(1, 1);
      for (int n = 0; n < length; n++) begin
        foreach (pause_at[p])
          if (pause_at[p] == n)
            idle(pause_length, 1);
        entry.data = vector[SEGMENT_BITS - 1 - n % SEGMENT_BITS];
        entries.push_back(entry);
      end
      if (busy_after)
        idle(1, 1);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Pins

  logic clk_core = 1'b1;
  logic ring_clk = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bsum_in_valid = 1'b0;
  logic bsum_in_odd = 1'b0;
  logic bsum_in_swap = 1'b0;
  logic [WORD_BITS-1:0] bsum_in_data = '0;
  logic bsum_out_valid;
  logic bsum_out_odd;
  logic bsum_out_swap;
  logic [WORD_BITS-1:0] bsum_out_data;
  logic feed_valid = 1'b0;
  logic [FEED_BITS-1:0] feed_data = '0;
  logic ft_feed_in_valid = 1'b0;
  logic [FEED_BITS-1:0] ft_feed_in_data = '0;
  logic ft_feed_out_valid;
  logic [FEED_BITS-1:0] ft_feed_out_data;
  logic ring_en = 1'b0;
  logic ring_busy = 1'b1;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ft_ring_en_in = 1'b0;
  logic ft_ring_busy_in = 1'b0;
  logic ft_ring_in_in = 1'b0;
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

  // ----------------------------------------------------------------------
  // Run state

  string test_name = "workload";
  real core_period = 1.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int failures = 0;
  event core_done;
  event ring_done;
  tile_reference model;
  tile_stimulus stimulus;
  ring_schedule ring_plan;

  // Core drive plan
  bit rst_drive = 0;
  bit all_odd = 0;
  longint phase_base = 0;
  int valid_percent = 0;
  bit feed_enable = 0;
  int feed_kind = FEED_RANDOM;
  int bsum_kind = BSUM_RANDOM;
  bit rst_plan[longint];
  bit valid_plan[longint];
  bit swap_plan[longint];

  // Ring drive plan when the schedule is empty
  bit ring_idle_busy = 1;
  real busy_fall_time = 0.0;

  // Expected outputs of the current cycle
  bit expect_valid_known = 0;
  bit expect_valid = 0;
  bit expect_flags_known = 0;
  bit expect_odd = 0;
  bit expect_swap = 0;
  bit expect_data_known = 0;
  bit [WORD_BITS-1:0] expect_data = '0;
  longint expect_input = -1;

  // Feedthrough inputs driven in the current cycle
  bit [FEED_BITS:0] ft_feed_drive = '0;
  bit [3:0] ft_ring_drive = '0;

  // Histories and counts
  bit [WORD_BITS-1:0] input_history[HISTORY];
  bit valid_history[HISTORY];
  bit out_valid_history[HISTORY];
  longint words_checked = 0;
  longint valid_words_checked = 0;
  longint partial_words = 0;
  longint wraps_high = 0;
  longint wraps_low = 0;
  longint ring_bits_checked = 0;
  longint status_checked[2][2];
  longint cleared_bits_checked = 0;
  int latency_min = 1000;
  int latency_max = -1;

  // Partial sums as the tile showed them, by input cycle, and the running
  // count of words that carried one
  bit shown_partial[HISTORY];
  longint shown_partial_total[HISTORY];
  longint shown_partial_words = 0;

  // Odd word at whose end the model last started to contribute
  longint contribution_start = -1;

  // Last status bits read at ring_out where the model knew them: 0, 1, 2
  // when not read since the bench cleared it, 3 when unknown. Plain values,
  // since a two-state simulator would turn an x into 0.
  int status_read[2] = '{2, 2};

  // ----------------------------------------------------------------------
  // Reporting

  // Mismatches are reported up to MAX_REPORTS, the checks of a test's own steps always
  function automatic void fail(string text, bit step = 0);
    failures++;
    if (failures <= MAX_REPORTS || step) begin
      $display("BENCH FAIL %s: %s", test_name, text);
      $error("%s", text);
    end
  endfunction

  function automatic string slot_text(logic [WORD_BITS-1:0] word);
    string text = "";
    for (int s = 0; s < SLOTS; s++)
      text = {text, $sformatf(" %05h/%05h", word[40 * s + 20 +: 20], word[40 * s +: 20])};
    return text;
  endfunction

  function automatic void take_model_error();
    if (model.error_text != "") begin
      fail(model.error_text);
      model.error_text = "";
    end
  endfunction

  // ----------------------------------------------------------------------
  // Clocks

  initial begin
    forever begin
      #(core_period / 2) clk_core = 1'b0;
      #(core_period / 2) clk_core = 1'b1;
    end
  end

  initial begin
    #(RING_PHASE) ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  function automatic real core_edge_time(longint c);
    return (c + 1) * core_period;
  endfunction

  function automatic bit odd_of(longint c);
    return all_odd || ((c - phase_base) & 1) == 1;
  endfunction

  // ----------------------------------------------------------------------
  // Core domain: check this cycle's outputs, drive its inputs, step the model

  // Wraps of the 20-bit sums in one checked word
  function automatic void count_wraps(bit [WORD_BITS-1:0] word_in, bit [WORD_BITS-1:0] word_out);
    for (int n = 0; n < 2 * SLOTS; n++) begin
      int earlier = int'($signed(word_in[20 * n +: 20]));
      int added = int'($signed(20'(word_out[20 * n +: 20] - word_in[20 * n +: 20])));
      if (earlier + added > 524287)
        wraps_high++;
      if (earlier + added < -524288)
        wraps_low++;
    end
  endfunction

  task automatic check_core_outputs();
    out_valid_history[core_cycle % HISTORY] = bsum_out_valid === 1'b1;
    if (expect_valid_known && bsum_out_valid !== expect_valid)
      fail($sformatf("cycle %0d (input cycle %0d): bsum_out_valid %b expected %b", core_cycle, expect_input,
                     bsum_out_valid, expect_valid));
    if (expect_flags_known && (bsum_out_odd !== expect_odd || bsum_out_swap !== expect_swap))
      fail($sformatf("cycle %0d (input cycle %0d): bsum_out_odd/swap %b/%b expected %b/%b", core_cycle,
                     expect_input, bsum_out_odd, bsum_out_swap, expect_odd, expect_swap));
    if (expect_data_known) begin
      if (bsum_out_data !== expect_data)
        fail($sformatf("cycle %0d (input cycle %0d, %s word): bsum_out_data%s expected%s", core_cycle,
                       expect_input, valid_history[expect_input % HISTORY] ? "valid" : "idle",
                       slot_text(bsum_out_data), slot_text(expect_data)));
      words_checked++;
      if (expect_valid)
        valid_words_checked++;
      if (expect_data != input_history[expect_input % HISTORY])
        partial_words++;
      count_wraps(input_history[expect_input % HISTORY], expect_data);
      shown_partial[expect_input % HISTORY] = bsum_out_data !== input_history[expect_input % HISTORY];
      if (shown_partial[expect_input % HISTORY])
        shown_partial_words++;
      shown_partial_total[expect_input % HISTORY] = shown_partial_words;
    end

    // Feedthroughs are plain wires
    if ({ft_feed_out_valid, ft_feed_out_data} !== ft_feed_drive)
      fail($sformatf("cycle %0d: ft_feed_out %h expected %h", core_cycle, {ft_feed_out_valid, ft_feed_out_data},
                     ft_feed_drive));
    if ({ft_ring_en_out, ft_ring_busy_out, ft_ring_in_out, ft_ring_out_out} !== ft_ring_drive)
      fail($sformatf("cycle %0d: ring feedthroughs %b expected %b", core_cycle,
                     {ft_ring_en_out, ft_ring_busy_out, ft_ring_in_out, ft_ring_out_out}, ft_ring_drive));
  endtask

  task automatic core_tick();
    bit drive_valid;
    bit drive_odd;
    bit drive_swap;
    bit drive_feed_valid;
    bit [WORD_BITS-1:0] drive_data;
    bit [FEED_BITS-1:0] drive_feed;
    bit contributed;

    check_core_outputs();

    if (rst_plan.exists(core_cycle)) begin
      rst_drive = rst_plan[core_cycle];
      rst_plan.delete(core_cycle);
    end
    drive_odd = odd_of(core_cycle);
    drive_valid = stimulus.chance(valid_percent);
    if (valid_plan.exists(core_cycle)) begin
      drive_valid = valid_plan[core_cycle];
      valid_plan.delete(core_cycle);
    end
    drive_swap = swap_plan.exists(core_cycle);
    if (drive_swap)
      swap_plan.delete(core_cycle);
    drive_data = stimulus.bsum_word(bsum_kind);
    drive_feed_valid = feed_enable && drive_odd;
    drive_feed = stimulus.feed_word(feed_kind);
    ft_feed_drive = {1'($urandom_range(1)), stimulus.feed_word(FEED_RANDOM)};
    ft_ring_drive = 4'($urandom_range(15));

    rst_n = rst_drive;
    bsum_in_valid = drive_valid;
    bsum_in_odd = drive_odd;
    bsum_in_swap = drive_swap;
    bsum_in_data = drive_data;
    feed_valid = drive_feed_valid;
    feed_data = drive_feed;
    {ft_feed_in_valid, ft_feed_in_data} = ft_feed_drive;
    {ft_ring_en_in, ft_ring_busy_in, ft_ring_in_in, ft_ring_out_in} = ft_ring_drive;
    if (scan_en)
      scan_in = 5'($urandom_range(31));
    input_history[core_cycle % HISTORY] = drive_data;
    valid_history[core_cycle % HISTORY] = drive_valid;

    contributed = model.contributes();
    model.core_step(core_cycle, core_edge_time(core_cycle), rst_drive, drive_valid, drive_odd, drive_swap,
                    drive_data, drive_feed_valid, drive_feed);
    if (!contributed && model.contributes())
      contribution_start = core_cycle;
    // The word of this cycle goes into the chains, not the registers, in a
    // stitched netlist, so scan shift makes it unknown too
    if (scan_en)
      model.scan_shift();
    model.expected_word(expect_valid_known, expect_valid, expect_flags_known, expect_odd, expect_swap,
                        expect_data_known, expect_data, expect_input);
    take_model_error();
    core_cycle++;
    ->core_done;
  endtask

  always @(negedge clk_core)
    core_tick();

  // Scan shift may start between a cycle's tick and its edge, and a
  // stitched netlist then shifts the chains at that edge already, so the
  // expectations of that cycle go as well
  always @(posedge scan_en) begin
    model.scan_shift();
    expect_valid_known = 0;
    expect_flags_known = 0;
    expect_data_known = 0;
  end

  // ----------------------------------------------------------------------
  // Ring domain: check ring_out, drive the ring inputs, step the model

  task automatic ring_tick();
    int expected = model.expected_ring_out();
    int tag = model.ring_out_tag();
    ring_entry_t entry = '{reset: 0, loop: 0, busy: ring_idle_busy, en: 0, data: 1'($urandom_range(1))};
    bit data;

    if (expected != 2) begin
      ring_bits_checked++;
      if (ring_out !== expected[0])
        fail($sformatf("ring cycle %0d (%0.3f ns): ring_out %b expected %0d%s", ring_cycle, $realtime, ring_out,
                       expected, tag == 1 + TILE_STATUS_READY ? " (status ready)"
                                 : tag == 1 + TILE_STATUS_SWAP ? " (status swap_toggle)"
                                 : model.ring_out_cleared() ? " (status position cleared by the ring reset)" : ""));
      if (tag != 0) begin
        status_checked[tag - 1][expected]++;
        status_read[tag - 1] = ring_out === 1'b1 ? 1 : ring_out === 1'b0 ? 0 : 3;
      end
      if (model.ring_out_cleared())
        cleared_bits_checked++;
    end

    if (ring_plan.entries.size() > 0)
      entry = ring_plan.entries.pop_front();
    data = entry.loop ? (ring_out === 1'b1) : entry.data;
    if (entry.busy != ring_busy) begin
      model.busy_pin_change($realtime, entry.busy);
      if (!entry.busy)
        busy_fall_time = $realtime;
    end
    ring_rst_n = !entry.reset;
    ring_busy = entry.busy;
    ring_en = entry.en;
    ring_in = data;

    model.ring_step($realtime + RING_PERIOD / 2, !entry.reset, entry.en, entry.busy, data);
    if (scan_en)
      model.scan_shift();
    take_model_error();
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
    while (ring_plan.entries.size() > 0)
      @(ring_done);
    ring_wait(6);
  endtask

  // First odd word at or after cycle c
  function automatic longint odd_at_or_after(longint c);
    while (!odd_of(c))
      c++;
    return c;
  endfunction

  function automatic longint even_at_or_after(longint c);
    while (odd_of(c))
      c++;
    return c;
  endfunction

  // Swap marker on the first odd word a few cycles ahead
  function automatic longint swap_soon(int ahead);
    longint c = odd_at_or_after(core_cycle + ahead);
    swap_plan[c] = 1;
    return c;
  endfunction

  // Both resets last long enough to start the tile's own checks
  task automatic power_up();
    ring_plan.reset(8, 1, 0);
    ring_plan.idle(2, 1);
    core_wait_until(30);
    rst_drive = 1;
    core_wait(4);
  endtask

  task automatic start_traffic(int percent);
    all_odd = 0;
    phase_base = even_at_or_after(core_cycle + 1);
    valid_percent = percent;
    feed_enable = 1;
    core_wait(4);
  endtask

  task automatic load_segment(bit [SEGMENT_BITS-1:0] vector);
    int none[$];
    ring_plan.burst(vector, SEGMENT_BITS, 0, none, 0);
    ring_idle_busy = 0;
    wait_ring_idle();
  endtask

  task automatic load_matrix(bit fraction);
    stimulus.random_matrix(fraction);
    load_segment(stimulus.segment());
  endtask

  // Turn the segment round once, which shifts out every position, statuses last
  task automatic read_back();
    int none[$];
    ring_plan.burst('0, SEGMENT_BITS, 1, none, 0);
    ring_idle_busy = 0;
    wait_ring_idle();
  endtask

  task automatic swap_and_settle(int cycles);
    void'(swap_soon(3));
    core_wait(cycles);
  endtask

  // Cycles from a word at bsum_in to bsum_out, from an isolated valid word
  task automatic measure_latency();
    longint marker = odd_at_or_after(core_cycle + 8);
    int latency = -1;
    for (longint c = marker - 6; c <= marker + 6; c++)
      valid_plan[c] = (c == marker);
    core_wait_until(marker + 10);
    for (longint c = marker + 1; c <= marker + 8; c++)
      if (out_valid_history[c % HISTORY]) begin
        latency = int'(c - marker);
        break;
      end
    if (latency < 0) begin
      fail($sformatf("the valid word of cycle %0d never left the tile", marker));
      return;
    end
    latency_min = latency < latency_min ? latency : latency_min;
    latency_max = latency > latency_max ? latency : latency_max;
  endtask

  // rst_n low for the given cycles, so that the tile accepts again from cycle first
  function automatic void reset_before(longint first, int low_cycles);
    rst_plan[first - low_cycles - 1] = 0;
    rst_plan[first - 1] = 1;
  endfunction

  function automatic void expect_count(string what, longint seen, longint wanted);
    if (seen != wanted)
      fail($sformatf("bench: %s %0d, planned %0d", what, seen, wanted));
  endfunction

  function automatic void expect_some(string what, longint seen);
    if (seen == 0)
      fail($sformatf("bench: no %s", what));
  endfunction

  // Core reset in mid-traffic, the tile accepting again from cycle first.
  // Returns the count of words with a partial sum up to the one before first.
  task automatic core_reset(longint first, int low_cycles, output longint quiet_total);
    reset_before(first, low_cycles);
    core_wait_until(first + TILE_LATENCY);
    quiet_total = shown_partial_total[(first - 1) % HISTORY];
  endtask

  // No word up to the odd word of cycle start has a partial sum beyond
  // quiet_total, and both words of the next sample have one
  task automatic check_first_sample(longint start, longint quiet_total, string what);
    core_wait_until(start + 2 + TILE_LATENCY);
    if (contribution_start != start)
      fail($sformatf("bench: %s: the model starts to contribute after cycle %0d, planned after cycle %0d", what,
                     contribution_start, start));
    if (shown_partial_total[start % HISTORY] != quiet_total)
      fail($sformatf("%s: %0d words with a partial sum up to input cycle %0d", what,
                     shown_partial_total[start % HISTORY] - quiet_total, start), 1);
    for (longint c = start - 1; c <= start + 2; c++)
      if (shown_partial[c % HISTORY] != (c > start))
        fail($sformatf("%s: the %s word of input cycle %0d %s a partial sum", what, odd_of(c) ? "odd" : "even", c,
                       shown_partial[c % HISTORY] ? "has" : "lacks"), 1);
  endtask

  // Turn the segment round and compare the ready bit that leaves it
  task automatic read_ready(bit value, string what);
    status_read[TILE_STATUS_READY] = 2;
    read_back();
    if (status_read[TILE_STATUS_READY] != value)
      fail($sformatf("%s: ready read back as %0s, expected %0d", what,
                     status_read[TILE_STATUS_READY] == 2 ? "nothing" : status_read[TILE_STATUS_READY] == 3 ? "x"
                     : $sformatf("%0d", status_read[TILE_STATUS_READY]), value), 1);
  endtask

  // ----------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    power_up();
    start_traffic(90);
    load_matrix(0);
    swap_and_settle(400);
    measure_latency();

    // A second matrix loaded under traffic and swapped in
    load_matrix(0);
    swap_and_settle(600);
    measure_latency();
    bsum_kind = BSUM_ZERO;
    core_wait(200);
    measure_latency();
    bsum_kind = BSUM_RANDOM;
    core_wait(1000);

    // Every index for every element and beam, past the window included
    for (int k = 0; k < (1 << TAP_BITS); k++) begin
      stimulus.sweep_matrix(k);
      load_segment(stimulus.segment());
      swap_and_settle(50);
    end

    expect_count("matrix loads", model.swap_loads, 2 + (1 << TAP_BITS));
    expect_some("words with a partial sum", partial_words);
    mission_traffic(POWER_WINDOW_NS);
  endtask

  // Traffic as in service, which the power check takes between the two
  // FIGURE lines: a valid word in every cycle, samples over the whole range,
  // distinct taps, and the next matrix loading on the ring meanwhile
  task automatic mission_traffic(real window_ns);
    int none[$];
    int loads = model.swap_loads;
    real window_start;

    feed_kind = FEED_RANDOM;
    bsum_kind = BSUM_RANDOM;
    valid_percent = 100;
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    swap_and_settle(100);
    loads++;

    window_start = $realtime;
    $display("FIGURE power_from_ns %0d", longint'(window_start));
    while ($realtime < window_start + window_ns) begin
      stimulus.distinct_matrix();
      ring_plan.burst(stimulus.segment(), SEGMENT_BITS, 0, none, 0);
      ring_idle_busy = 0;
      while (ring_plan.entries.size() > 0 && $realtime < window_start + window_ns)
        @(ring_done);
      if (ring_plan.entries.size() == 0) begin
        wait_ring_idle();
        void'(swap_soon(3));
        loads++;
        core_wait(20);
      end
    end
    $display("FIGURE power_to_ns %0d", longint'($realtime));

    wait_ring_idle();
    swap_and_settle(100);
    loads++;
    measure_latency();
    expect_count("matrix loads", model.swap_loads, loads);
  endtask

  task automatic test_swap_busy();
    int pause_at[$] = '{40, 200};
    int loads = 0;
    longint c;

    power_up();
    start_traffic(90);
    load_matrix(0);
    swap_and_settle(300);
    loads++;

    // Markers while the late busy flag is high, one of them in a pause, are not taken
    stimulus.random_matrix(0);
    ring_plan.burst(stimulus.segment(), SEGMENT_BITS, 0, pause_at, 30);
    ring_idle_busy = 0;
    ring_wait(4);
    for (int n = 0; n < 6; n++) begin
      void'(swap_soon(3));
      ring_wait(n == 1 ? 22 : 45);
    end
    while (ring_plan.entries.size() > 0)
      @(ring_done);

    // A marker just after the flag falls is taken
    while (ring_busy)
      @(ring_done);
    c = odd_at_or_after(core_cycle + 1);
    while (core_edge_time(c) < busy_fall_time + 5 * core_period)
      c = odd_at_or_after(c + 1);
    swap_plan[c] = 1;
    loads++;
    core_wait_until(c + 200);

    // Markers on even words are not taken, an odd word without valid still swaps
    load_matrix(0);
    for (int n = 0; n < 8; n++)
      swap_plan[even_at_or_after(core_cycle + 4 + 6 * n)] = 1;
    core_wait(60);
    c = odd_at_or_after(core_cycle + 3);
    valid_plan[c] = 0;
    swap_plan[c] = 1;
    loads++;
    core_wait_until(c + 100);

    // Markers on two odd words in a row load the same matrix twice
    c = odd_at_or_after(core_cycle + 3);
    swap_plan[c] = 1;
    swap_plan[c + 2] = 1;
    loads += 2;
    core_wait_until(c + 100);

    // A marker shortly before the flag rises is taken
    stimulus.random_matrix(0);
    c = swap_soon(3);
    loads++;
    core_wait_until(c + 5);
    load_segment(stimulus.segment());
    swap_and_settle(200);
    loads++;
    measure_latency();

    // swap_toggle and ready read back
    read_back();
    core_wait(100);

    expect_count("matrix loads", model.swap_loads, loads);
    expect_some("swap_toggle read back as 0", status_checked[TILE_STATUS_SWAP][0]);
    expect_some("swap_toggle read back as 1", status_checked[TILE_STATUS_SWAP][1]);
  endtask

  task automatic test_resets();
    int none[$];
    longint first;
    bit [SEGMENT_BITS-1:0] vector;
    longint cleared;
    longint checked;

    power_up();
    start_traffic(90);
    load_matrix(0);
    swap_and_settle(300);
    read_back();

    // Core reset in mid-traffic; the first accepted cycle has an odd word with a feed and a marker
    first = odd_at_or_after(core_cycle + 10);
    reset_before(first, 3);
    valid_plan[first] = 1;
    swap_plan[first] = 1;
    core_wait_until(first + 300);
    measure_latency();

    // Shortest reset; the first accepted cycle has an even valid word. The
    // swap after it, which the tile needs to contribute again, leaves
    // swap_toggle at 1, where a kept value would be 0.
    first = even_at_or_after(core_cycle + 10);
    reset_before(first, 2);
    valid_plan[first] = 1;
    core_wait_until(first + 10);
    swap_and_settle(400);

    // Core reset followed by words before the lock, as the top sends them:
    // all odd, none valid, no feed. The statuses are read back meanwhile.
    first = core_cycle + 10;
    reset_before(first, 4);
    core_wait_until(first - 2);
    all_odd = 1;
    valid_percent = 0;
    feed_enable = 0;
    core_wait(150);
    ring_plan.burst('0, SEGMENT_BITS, 1, none, 0);
    core_wait(300);
    valid_percent = 90;
    feed_enable = 1;
    all_odd = 0;
    phase_base = even_at_or_after(core_cycle + 1);
    wait_ring_idle();
    swap_and_settle(100);
    read_back();

    // Ring reset alone in mid-traffic, the busy flag high from its start; the
    // first cycle after it shifts a whole turn of the kept segment
    ring_plan.reset(3, 1, 0);
    ring_plan.idle(1, 1);
    ring_plan.burst('0, SEGMENT_BITS, 1, none, 0, 0, 1);
    wait_ring_idle();
    swap_and_settle(200);

    // The same with ones in both status positions, shifted in with the busy
    // flag held high up to the reset, so that a reset that leaves either
    // position set shows in the turn after it
    cleared = model.status_ones_cleared;
    checked = cleared_bits_checked;
    vector = stimulus.segment();
    vector[1:0] = 2'b11;
    ring_plan.burst(vector, SEGMENT_BITS, 0, none, 0, 1, 0);
    ring_plan.reset(3, 1, 0);
    ring_plan.idle(1, 1);
    ring_plan.burst('0, SEGMENT_BITS, 1, none, 0, 0, 1);
    wait_ring_idle();
    expect_count("status ones cleared by the ring reset", model.status_ones_cleared - cleared, 2);
    expect_count("cleared status positions read back", cleared_bits_checked - checked, 2);

    // Ring reset in the middle of a load with ring_en held high across it.
    // The bit of the cycle that ends the reset is not kept, so one bit more
    // than a segment follows.
    stimulus.random_matrix(0);
    ring_plan.burst(stimulus.segment(), 100, 0, none, 0, 1, 0);
    ring_plan.reset(3, 1, 1);
    ring_plan.burst(stimulus.segment(), SEGMENT_BITS + 1, 0, none, 0, 0, 1);
    wait_ring_idle();
    swap_and_settle(200);
    read_back();

    expect_some("ready read back as 0", status_checked[TILE_STATUS_READY][0]);
    expect_some("ready read back as 1", status_checked[TILE_STATUS_READY][1]);
    expect_some("swap_toggle read back as 0", status_checked[TILE_STATUS_SWAP][0]);
    expect_some("swap_toggle read back as 1", status_checked[TILE_STATUS_SWAP][1]);
    expect_count("matrix loads", model.swap_loads, 6);
  endtask

  task automatic test_ring_readback();
    int pause_at[$] = '{0, 1, 2, 150, SEGMENT_BITS - 1, SEGMENT_BITS + 1, 2 * SEGMENT_BITS - 1};
    int late_pauses[$] = '{5, 100};
    longint checked;

    power_up();
    start_traffic(90);

    // A random segment in and swapped in, then out under a second one
    load_segment(stimulus.random_segment());
    swap_and_settle(100);
    load_segment(stimulus.random_segment());

    // Two turns in one burst with pauses: what enters in the first comes out in the second
    stimulus.random_matrix(0);
    ring_plan.burst(stimulus.segment(), 2 * SEGMENT_BITS, 0, pause_at, 3);
    ring_plan.idle(1, 1);
    ring_plan.burst(stimulus.segment(), SEGMENT_BITS, 0, late_pauses, 17);
    ring_idle_busy = 0;
    wait_ring_idle();
    swap_and_settle(200);

    // Read it back, then single bits and idle cycles between them
    read_back();
    begin
      bit [SEGMENT_BITS-1:0] vector = stimulus.segment();
      int gaps[$];
      for (int n = 1; n < SEGMENT_BITS; n += 1 + n % 7)
        gaps.push_back(n);
      ring_plan.burst(vector, SEGMENT_BITS, 0, gaps, 1);
      ring_idle_busy = 0;
      wait_ring_idle();
    end
    swap_and_settle(100);
    read_back();
    measure_latency();

    checked = ring_bits_checked;
    if (checked < 5 * (SEGMENT_BITS - 2))
      fail($sformatf("bench: only %0d ring_out bits checked", checked));
    expect_count("matrix loads", model.swap_loads, 3);
  endtask

  task automatic test_limits();
    power_up();
    feed_kind = FEED_FULL_SCALE;
    bsum_kind = BSUM_WRAP;
    start_traffic(95);
    load_matrix(1);
    swap_and_settle(1500);
    measure_latency();

    // Small samples round from one half often
    feed_kind = FEED_SMALL;
    load_matrix(1);
    swap_and_settle(1500);

    $display("limits: taps %0d, saturated %0d high %0d low, halves %0d up %0d down, wraps %0d up %0d down",
             model.taps_used, model.taps_saturated_high, model.taps_saturated_low, model.taps_half_positive,
             model.taps_half_negative, wraps_high, wraps_low);
    expect_some("tap saturated high", model.taps_saturated_high);
    expect_some("tap saturated low", model.taps_saturated_low);
    expect_some("positive half rounded", model.taps_half_positive);
    expect_some("negative half rounded", model.taps_half_negative);
    expect_some("beam sum wrapped up", wraps_high);
    expect_some("beam sum wrapped down", wraps_low);
  endtask

  task automatic test_first_load();
    longint first;
    longint load;
    longint refill;
    longint refill_distance;
    longint quiet;
    int loads;

    // After power-up, windows refilled long before the load
    power_up();
    start_traffic(90);
    quiet = shown_partial_words;
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    load = swap_soon(3);
    check_first_sample(load, quiet, "load after power-up");
    core_wait(100);

    // Core reset, a new matrix on the ring, then the load
    first = odd_at_or_after(core_cycle + 10);
    core_reset(first, 3, quiet);
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    load = swap_soon(3);
    check_first_sample(load, quiet, "load after a core reset, windows refilled");
    core_wait(100);

    // Load right after a core reset; the windows then decide
    loads = model.swap_loads;
    first = odd_at_or_after(core_cycle + 10);
    load = first + 2;
    swap_plan[load] = 1;
    core_reset(first, 3, quiet);
    core_wait_until(load);
    expect_count("early matrix loads", model.swap_loads - loads, 1);
    if (model.windows_ready)
      fail("bench: windows refilled before the early load");
    while (contribution_start <= load && core_cycle < load + 200)
      core_wait(1);
    if (contribution_start <= load) begin
      fail("bench: no contribution within 200 cycles of the early load");
      return;
    end
    refill = contribution_start;
    refill_distance = refill - first;
    check_first_sample(refill, quiet, "load before the windows refill");
    core_wait(100);

    // Load on the odd word that refills the windows, the same distance from
    // a reset of the same length and phase
    first = odd_at_or_after(core_cycle + 10);
    load = first + refill_distance;
    swap_plan[load] = 1;
    core_reset(first, 3, quiet);
    core_wait_until(load - 1);
    if (model.windows_ready)
      fail("bench: windows refilled before the load that was to meet the refill");
    check_first_sample(load, quiet, "load on the refilling word");
    core_wait(200);
    measure_latency();
    expect_count("matrix loads", model.swap_loads, 4);
  endtask

  task automatic test_reset_status();
    longint first;
    longint load;
    longint quiet;
    longint shown;
    int loads;

    power_up();
    start_traffic(90);
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    swap_and_settle(100);
    read_ready(1, "after the first load");

    // Ring reset alone while the tile contributes
    shown = shown_partial_words;
    ring_plan.reset(3, 1, 0);
    ring_plan.idle(4, 1);
    wait_ring_idle();
    if (!model.contributes())
      fail("bench: the model stopped contributing at a ring reset");
    read_ready(1, "after a ring reset alone");
    expect_some("partial sums across the ring reset", shown_partial_words - shown);

    // Core reset alone; the windows refill but nothing is loaded
    first = odd_at_or_after(core_cycle + 10);
    core_reset(first, 3, quiet);
    core_wait(300);
    read_ready(0, "after a core reset alone");

    // Markers on even words, and under the busy flag of a read-back, load nothing
    loads = model.swap_loads;
    for (int n = 0; n < 4; n++)
      swap_plan[even_at_or_after(core_cycle + 4 + 6 * n)] = 1;
    core_wait(40);
    ring_plan.burst('0, SEGMENT_BITS, 1, '{}, 0);
    ring_wait(8);
    for (int n = 0; n < 4; n++) begin
      void'(swap_soon(3));
      ring_wait(60);
    end
    wait_ring_idle();
    expect_count("matrix loads on even words or under the busy flag", model.swap_loads - loads, 0);
    read_ready(0, "after swaps under the busy flag");

    // The load after them
    load = swap_soon(3);
    check_first_sample(load, quiet, "load after a core reset alone");
    core_wait(100);
    read_ready(1, "after the load");
    measure_latency();
    expect_count("matrix loads", model.swap_loads, 2);
  endtask

  // Scan shift of a contributing tile, with random scan inputs, traffic and
  // ring bits. In the RTL the chains are not stitched yet, so scan_en reaches
  // only the clock gates, which then clock the shadow and active matrices in
  // every cycle.
  task automatic test_scan();
    longint load;
    longint quiet;

    power_up();
    start_traffic(90);
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    swap_and_settle(100);

    // Every word stays odd in the shift, as before a lock, since the tile's
    // assertion that both words of a sample see one window and one matrix
    // does not exclude scan_en.
    all_odd = 1;
    feed_enable = 0;
    scan_en = 1;
    ring_plan.burst(stimulus.random_segment(), 150, 0, '{}, 0);
    ring_wait(200);
    scan_en = 0;
    scan_in = '0;

    // Both resets, a load and the swap
    ring_plan.reset(8, 1, 0);
    ring_plan.idle(2, 1);
    rst_drive = 0;
    core_wait(10);
    rst_drive = 1;
    start_traffic(90);
    quiet = shown_partial_words;
    stimulus.distinct_matrix();
    load_segment(stimulus.segment());
    load = swap_soon(3);
    check_first_sample(load, quiet, "load after scan shift");
    core_wait(300);
    read_ready(1, "after scan shift and a load");
    measure_latency();
    expect_count("matrix loads", model.swap_loads, 2);
  endtask

  // ----------------------------------------------------------------------
  // Main

  initial begin
    automatic int seed = 1;
    automatic real watchdog_us = 600.0;

    if ($value$plusargs("test=%s", test_name))
      ;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    foreach (test_name[n])
      seed = seed * 31 + test_name[n];
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));

    model = new();
    model.core_period = core_period;
    stimulus = new();
    ring_plan = new();

    // The model's sizes follow the RTL's
    if (SEGMENT_BITS != ttd_pkg::SEGMENT_LENGTH || TAPS != ttd_pkg::TAP_COUNT
        || READY_SAMPLE != ttd_pkg::READY_SAMPLE)
      fail($sformatf("model and RTL sizes differ: segment %0d/%0d, taps %0d/%0d, ready sample %0d/%0d", SEGMENT_BITS,
                     ttd_pkg::SEGMENT_LENGTH, TAPS, ttd_pkg::TAP_COUNT, READY_SAMPLE, ttd_pkg::READY_SAMPLE));

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, $realtime / 1000.0);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "swap_busy": test_swap_busy();
      "resets": test_resets();
      "ring_readback": test_ring_readback();
      "limits": test_limits();
      "first_load": test_first_load();
      "reset_status": test_reset_status();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (latency_max >= 0) begin
      if (latency_min != latency_max)
        fail($sformatf("beam-sum latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE bsum_latency_cycles %0d", latency_max);
    end
    $display("%s: %0d cycles, %0d words checked (%0d valid, %0d with a partial sum)", test_name, core_cycle,
             words_checked, valid_words_checked, partial_words);
    $display("%s: %0d ring_out bits checked; ready read as 0/1 %0d/%0d times, swap_toggle %0d/%0d times", test_name,
             ring_bits_checked, status_checked[TILE_STATUS_READY][0], status_checked[TILE_STATUS_READY][1],
             status_checked[TILE_STATUS_SWAP][0], status_checked[TILE_STATUS_SWAP][1]);
    $display("%s: %0d status bits read as a ring reset cleared them", test_name, cleared_bits_checked);
    if (words_checked == 0)
      fail("bench: no word checked");
    if (failures > 0)
      $fatal(1, "BENCH FAIL %s: %0d mismatches", test_name, failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
