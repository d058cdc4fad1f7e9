// Cycle model of the whole chip at its pins, both clock domains
package chip_reference_pkg;
  import reference_pkg::*;

  // A change of a flag or status that lands somewhere in [t_lo, t_hi]
  typedef struct {
    real t_lo;
    real t_hi;
    bit value;
    int id;
  } change_t;

  typedef struct {
    longint cycle;
    bit [319:0] data;
    bit valid;
    bit accepted;
    bit locked;
    bit known;
    longint sample;
    bit odd;
  } word_t;

  typedef struct {
    longint cycle;
    real t;
    bit locked;
    bit shadow_known;
    ring_vector_t shadow;
  } request_t;

  typedef struct {
    longint sample;
    int element;
    int delay;
  } delay_change_t;

  typedef struct {
    longint sample;
    bit [TILES-1:0][MATRIX_BITS-1:0] matrices;
  } matrix_change_t;

  typedef struct {
    int status;
    real t;
  } capture_t;

  typedef struct {
    longint cycle;
    bit accepted;
  } decision_t;

  // Status numbering: the four top bits, then ready and swap_toggle of each tile in ring order
  localparam int STATUS_COUNT = 4 + 2 * TILES;
  localparam int STATUS_ACCEPTED = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_PHASE_ERROR = 3;

  // Margins of the clock-domain crossings, in core cycles unless named in ns.
  // A request within SYNC_MARGIN of a change of the ready flag may go either
  // way; a status change is captured for sure STATUS_MARGIN_NS after it, which
  // covers two synchronizer stages and the capture at the nominal ring period.
  localparam int SYNC_MARGIN = 4;
  localparam int DECISION_LAG = 6;
  localparam real STATUS_MARGIN_NS = 70.0;

  // Feeder outputs are formed this many samples behind the pins, late enough
  // that every switch is decided and early enough for tile 7, whose window
  // takes sample m + 2 for beam sample m
  localparam int Y_LAG = 7;

  // Cycles from the lock until every tile's windows hold W + 2 samples since it
  localparam int READY_RISE_CYCLES = 2 * READY_SAMPLE + 2 * TILES + 16;

  class chip_reference;

    real core_period = 1.0;
    string error_text = "";

    // Core reset and phase
    longint core_next = 0;
    bit rst_history[RESET_DELAY + 1];
    bit core_accepting = 1;
    bit powered = 0;
    longint last_reset_cycle = -1000000;
    bit locked = 0;
    longint lock_cycle = 0;
    real lock_time = 0.0;
    bit switch_previous = 0;

    // Element samples, feeder outputs and taps, by sample number
    byte x_i[ELEMENTS][512];
    byte x_q[ELEMENTS][512];
    int y_i[ELEMENTS][64];
    int y_q[ELEMENTS][64];
    int tap_i[ELEMENTS][64][4];
    int tap_q[ELEMENTS][64][4];
    int delay_active[ELEMENTS];
    longint blank_end[ELEMENTS];
    delay_change_t delay_changes[$];

    // Active tap indices, and whether the tiles have loaded them since the core reset
    int tap_active[TILES][TILE_ELEMENTS][BEAMS];
    matrix_change_t matrix_changes[$];
    bit matrix_loaded = 0;

    // Beam switch requests and the decisions taken
    request_t requests[$];
    longint last_accept = -1000000;
    bit accepted_since_reset = 0;
    bit seen_new[int];
    int pending_event = -1;
    bit pending_event_value = 0;
    decision_t decisions[$];

    // Statuses
    bit toggle_value[STATUS_COUNT];
    change_t status_changes[STATUS_COUNT][$];

    // Beam-sum words waiting for their output cycle
    word_t words[$];

    // Ring contents, position q at index (ring_head + q) mod RING_BITS
    bit ring_value[RING_BITS];
    bit ring_known[RING_BITS];
    int ring_tag[RING_BITS];
    int ring_reset_capture[RING_BITS];  // 1 + status of a capture just after a ring reset, else 0
    int ring_head = 0;
    capture_t captures[$];
    int capture_state[STATUS_COUNT];
    real capture_time[STATUS_COUNT];
    bit capture_loaded;
    bit capture_after_reset;

    // Ring control, flags as they stand after the last ring edge
    bit ring_rst_history[RESET_DELAY + 1];
    bit acting_history[3];
    bit ring_accepting = 1;
    bit ring_powered = 0;
    bit armed = 0;
    bit en_history[6];
    bit in_history[6];
    int shift_count = 0;
    bit shift_reached = 0;
    bit loaded = 0;
    bit late = 1;
    bit early = 1;
    real early_fall = -1.0;
    bit ready = 0;
    change_t ready_changes[$];
    int next_event = 1;
    int edges_since_reset = 0;
    bit out_value = 0;
    bit out_known = 0;
    int out_tag = 0;
    int out_reset_capture = 0;

    function new();
      foreach (rst_history[i])
        rst_history[i] = 1;
      foreach (ring_rst_history[i])
        ring_rst_history[i] = 1;
      foreach (acting_history[i])
        acting_history[i] = 0;
      foreach (ring_known[q]) begin
        ring_known[q] = 0;
        ring_reset_capture[q] = 0;
      end
      foreach (capture_state[s])
        capture_state[s] = 2;
      foreach (toggle_value[s])
        toggle_value[s] = 0;
      clear_datapath();
    endfunction

    function chip_reference clone();
      chip_reference copy = new this;
      return copy;
    endfunction

    // Status of the read-only ring position q, or -1
    static function int status_of_position(int q);
      if (q < 4)
        return q;
      if (q < TOP_BITS)
        return -1;
      if ((q - TOP_BITS) % SEGMENT_BITS >= 2)
        return -1;
      return 4 + 2 * ((q - TOP_BITS) / SEGMENT_BITS) + (q - TOP_BITS) % SEGMENT_BITS;
    endfunction

    static function int position_of_status(int s);
      if (s < 4)
        return s;
      return TOP_BITS + SEGMENT_BITS * ((s - 4) / 2) + (s - 4) % 2;
    endfunction

    static function int ready_status(int tile);
      return 4 + 2 * ring_order_of_tile(tile);
    endfunction

    static function int swap_status(int tile);
      return 5 + 2 * ring_order_of_tile(tile);
    endfunction

    // ------------------------------------------------------------------
    // Status timelines

    function void status_change(int s, real t_lo, real t_hi, bit value);
      change_t change;
      change.t_lo = t_lo;
      change.t_hi = t_hi;
      change.value = value;
      change.id = 0;
      status_changes[s].push_back(change);
    endfunction

    function void toggle_status(int s, real t_lo, real t_hi);
      toggle_value[s] = !toggle_value[s];
      status_change(s, t_lo, t_hi, toggle_value[s]);
    endfunction

    // Value of a core-domain status as the ring captured it at time t: 0, 1, or 2 when unknown
    function int status_at(int s, real t);
      int value = 2;
      foreach (status_changes[s][n]) begin
        if (t >= status_changes[s][n].t_hi + STATUS_MARGIN_NS)
          value = status_changes[s][n].value;
        else if (t >= status_changes[s][n].t_lo)
          value = 2;
      end
      return value;
    endfunction

    // ------------------------------------------------------------------
    // Core domain

    function void clear_datapath();
      foreach (delay_active[e]) begin
        delay_active[e] = D_MIN;
        blank_end[e] = 0;
      end
      delay_changes.delete();
      matrix_changes.delete();
      foreach (tap_active[k, i, b])
        tap_active[k][i][b] = 0;
      matrix_loaded = 0;
    endfunction

    function void core_reset(longint c, real t);
      last_reset_cycle = c;
      powered = 1;
      locked = 0;
      clear_datapath();

      // A request not yet decided is dropped with the rest
      foreach (requests[n]) begin
        status_change(STATUS_ACCEPTED, requests[n].t, t, toggle_value[STATUS_ACCEPTED]);
        status_change(STATUS_REFUSED, requests[n].t, t, toggle_value[STATUS_REFUSED]);
        for (int k = 0; k < TILES; k++)
          status_change(swap_status(k), requests[n].t, t, toggle_value[swap_status(k)]);
      end
      requests.delete();
      last_accept = -1000000;
      accepted_since_reset = 0;

      for (int s = 1; s < STATUS_COUNT; s++) begin
        toggle_value[s] = 0;
        status_change(s, t - core_period, t + 2 * core_period, 0);
      end
    endfunction

    function void core_step(longint c, real t, bit rst_n, bit elem_valid, bit [511:0] elem_data,
                            bit bsum_valid, bit [319:0] bsum_data, bit beam_switch);
      word_t word;
      bit request;

      if (c != core_next)
        error_text = $sformatf("model stepped out of order: cycle %0d, expected %0d", c, core_next);
      core_next = c + 1;

      for (int n = RESET_DELAY; n > 0; n--)
        rst_history[n] = rst_history[n - 1];
      rst_history[0] = rst_n;
      if (!rst_history[RESET_DELAY] && (core_accepting || !powered))
        core_reset(c, t);
      core_accepting = rst_history[RESET_DELAY];

      // Lock
      if (core_accepting && !locked && (elem_valid || bsum_valid)) begin
        locked = 1;
        lock_cycle = c;
        lock_time = t;
      end

      word.cycle = c;
      word.data = bsum_data;
      word.valid = bsum_valid;
      word.accepted = core_accepting;
      word.locked = core_accepting && locked;
      word.known = powered;
      word.sample = 0;
      word.odd = 0;
      if (word.locked) begin
        word.sample = (c - lock_cycle) / 2;
        word.odd = (c - lock_cycle) % 2;
      end
      words.push_back(word);

      // Element samples
      if (word.locked) begin
        if (!word.odd) begin
          for (int e = 0; e < ELEMENTS; e++) begin
            x_i[e][word.sample % 512] = elem_valid ? byte'(lane_i(elem_data, e)) : 0;
            x_q[e][word.sample % 512] = elem_valid ? byte'(lane_q(elem_data, e)) : 0;
          end
        end else if (elem_valid) begin
          toggle_status(STATUS_PHASE_ERROR, t, t + 10 * core_period);
        end
      end

      // Requests
      request = beam_switch && !switch_previous;
      switch_previous = beam_switch;
      if (request && core_accepting && powered)
        add_request(c, t, word.locked);

      if (word.locked && !word.odd && word.sample >= Y_LAG)
        compute_y(word.sample - Y_LAG);
    endfunction

    function void add_request(longint c, real t, bit is_locked);
      request_t r;
      r.cycle = c;
      r.t = t;
      r.locked = is_locked;
      r.shadow_known = 1;
      for (int q = 0; q < RING_BITS; q++) begin
        int index = (ring_head + q) % RING_BITS;
        r.shadow[q] = ring_value[index];
        if (status_of_position(q) < 0 && (!ring_known[index] || ring_tag[index] != 0))
          r.shadow_known = 0;
      end
      requests.push_back(r);
    endfunction

    function void compute_y(longint n);
      int slot = n % 64;
      for (int e = 0; e < ELEMENTS; e++) begin
        int yi[4];
        int yq[4];
        int d = 0;
        while (d < delay_changes.size()) begin
          if (delay_changes[d].element == e && delay_changes[d].sample <= n) begin
            if (delay_changes[d].delay != delay_active[e]) begin
              delay_active[e] = delay_changes[d].delay;
              blank_end[e] = delay_changes[d].sample + 8;
            end
            delay_changes.delete(d);
          end else begin
            d++;
          end
        end
        yi[0] = 0;
        yq[0] = 0;
        if (n >= blank_end[e] && n - delay_active[e] >= 4) begin
          yi[0] = x_i[e][(n - delay_active[e]) % 512];
          yq[0] = x_q[e][(n - delay_active[e]) % 512];
        end
        y_i[e][slot] = yi[0];
        y_q[e][slot] = yq[0];
        for (int back = 1; back < 4; back++) begin
          yi[back] = (n >= back) ? y_i[e][(n - back) % 64] : 0;
          yq[back] = (n >= back) ? y_q[e][(n - back) % 64] : 0;
        end
        for (int f = 0; f < 4; f++) begin
          tap_i[e][slot][f] = tap_value(yi[0], yi[1], yi[2], yi[3], f);
          tap_q[e][slot][f] = tap_value(yq[0], yq[1], yq[2], yq[3], f);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Switch decisions

    function bit decision_due();
      return requests.size() > 0 && requests[0].cycle + DECISION_LAG <= core_next;
    endfunction

    // Values the ready flag may have shown the top over [t0, t1]. A change
    // that an earlier decision of this branch has already seen stays seen.
    function void ready_values(input real t0, input real t1, output bit can0, output bit can1,
                               output int event_id, output bit event_value);
      int state = 0;
      can0 = 0;
      can1 = 0;
      event_id = -1;
      event_value = 0;
      foreach (ready_changes[n]) begin
        if (ready_changes[n].t_hi < t0)
          state = ready_changes[n].value;
      end
      if (state == 0)
        can0 = 1;
      else
        can1 = 1;
      foreach (ready_changes[n]) begin
        if (ready_changes[n].t_hi >= t0 && ready_changes[n].t_lo <= t1) begin
          if (seen_new.exists(ready_changes[n].id)) begin
            can0 = ready_changes[n].value == 0;
            can1 = ready_changes[n].value == 1;
          end else begin
            if (ready_changes[n].value)
              can1 = 1;
            else
              can0 = 1;
            event_id = ready_changes[n].id;
            event_value = ready_changes[n].value;
          end
        end
      end
    endfunction

    function void evaluate_decision(output bit can_accept, output bit can_refuse);
      request_t r = requests[0];
      bit ready0;
      bit ready1;
      real t0 = r.t - SYNC_MARGIN * core_period;
      real t1 = r.t + SYNC_MARGIN * core_period;

      pending_event = -1;
      can_accept = 0;
      can_refuse = 1;
      if (!r.locked || r.cycle - last_accept < SWITCH_SPACING)
        return;
      ready_values(t0, t1, ready0, ready1, pending_event, pending_event_value);
      can_accept = ready1;
      can_refuse = ready0;
      if (can_accept && !r.shadow_known && error_text == "")
        error_text = $sformatf("bench: request in cycle %0d may be accepted while the shadow bits are unknown", r.cycle);
    endfunction

    function void apply_decision(bit accept);
      request_t r = requests.pop_front();
      decision_t decision;
      longint first_sample;
      real t_end;

      if (pending_event >= 0 && accept == pending_event_value)
        seen_new[pending_event] = 1;
      pending_event = -1;

      decision.cycle = r.cycle;
      decision.accepted = accept;
      decisions.push_back(decision);
      if (decisions.size() > 64)
        void'(decisions.pop_front());

      if (!accept) begin
        toggle_status(STATUS_REFUSED, r.t, r.t + 10 * core_period);
        return;
      end

      last_accept = r.cycle;
      toggle_status(STATUS_ACCEPTED, r.t, r.t + 10 * core_period);
      t_end = r.t + (SWITCH_DONE + 2) * core_period;
      for (int k = 0; k < TILES; k++)
        toggle_status(swap_status(k), r.t, t_end);

      // The first load since the core reset lets the tiles contribute once their windows are full
      if (!accepted_since_reset) begin
        real t_ready = lock_time + READY_RISE_CYCLES * core_period;
        accepted_since_reset = 1;
        if (t_ready < t_end)
          t_ready = t_end;
        for (int k = 0; k < TILES; k++)
          status_change(ready_status(k), r.t, t_ready, 1);
      end

      // First beam sample whose even word is at bsum_in at or after c_s + 12
      first_sample = (r.cycle + SWITCH_LEAD - lock_cycle + 1) / 2;
      begin
        matrix_change_t change;
        change.sample = first_sample;
        for (int k = 0; k < TILES; k++)
          change.matrices[k] = shadow_matrix(r.shadow, k);
        matrix_changes.push_back(change);
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        delay_change_t change;
        change.element = e;
        change.sample = first_sample + tile_of_element(e) - 5;
        change.delay = clamp_delay(shadow_delay(r.shadow, e));
        delay_changes.push_back(change);
      end
    endfunction

    // Outcome of the request in cycle c: 1 accepted, 0 refused, -1 not decided or not a request
    function int decision_of(longint c);
      foreach (decisions[n])
        if (decisions[n].cycle == c)
          return decisions[n].accepted;
      return -1;
    endfunction

    // ------------------------------------------------------------------
    // Beam-sum output

    function void contribution(longint m, bit odd, output int sum_i[SLOTS], output int sum_q[SLOTS]);
      while (matrix_changes.size() > 0 && matrix_changes[0].sample <= m) begin
        for (int k = 0; k < TILES; k++)
          for (int i = 0; i < TILE_ELEMENTS; i++)
            for (int b = 0; b < BEAMS; b++)
              tap_active[k][i][b] = matrix_tap(matrix_changes[0].matrices[k], i, b);
        void'(matrix_changes.pop_front());
        matrix_loaded = 1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        sum_i[s] = 0;
        sum_q[s] = 0;
      end
      if (!matrix_loaded)
        return;
      for (int k = 0; k < TILES; k++) begin
        longint newest = m + k - 5;
        if (newest < READY_SAMPLE)
          continue;
        for (int i = 0; i < TILE_ELEMENTS; i++) begin
          int e = element_of(k, i);
          for (int s = 0; s < SLOTS; s++) begin
            int j = tap_active[k][i][s + 8 * odd];
            int slot = (newest - j / 4) % 64;
            if (j >= TAPS)
              continue;
            sum_i[s] += tap_i[e][slot][j % 4];
            sum_q[s] += tap_q[e][slot][j % 4];
          end
        end
      end
    endfunction

    // Expected bsum_out in cycle core_next
    function void expected_word(output bit valid_known, output bit valid, output bit data_known,
                                output bit [319:0] data, output longint input_cycle);
      word_t word;
      int sum_i[SLOTS];
      int sum_q[SLOTS];
      valid_known = 0;
      valid = 0;
      data_known = 0;
      data = '0;
      input_cycle = core_next - BSUM_LATENCY;
      while (words.size() > 0 && words[0].cycle < input_cycle)
        void'(words.pop_front());
      if (words.size() == 0 || words[0].cycle != input_cycle)
        return;
      word = words.pop_front();
      if (!word.known)
        return;

      // Dropped in flight by a core reset
      valid_known = 1;
      if (last_reset_cycle > word.cycle)
        return;

      valid = word.valid && word.accepted && word.locked;
      data_known = 1;
      if (!word.locked) begin
        data = word.data;
        return;
      end
      contribution(word.sample, word.odd, sum_i, sum_q);
      data = add_slots(word.data, sum_i, sum_q);
    endfunction

    // ------------------------------------------------------------------
    // Ring domain

    function int ring_index(int q);
      return (ring_head + q) % RING_BITS;
    endfunction

    function void record_ready(real t, bit value);
      change_t change;
      change.t_lo = t;
      change.t_hi = t;
      change.value = value;
      change.id = next_event++;
      ready_changes.push_back(change);
      if (ready_changes.size() > 16)
        void'(ready_changes.pop_front());
      ready = value;
    endfunction

    // Captured statuses enter the ring as tagged bits at the first shift after the capture
    function void place_captures();
      for (int s = 0; s < STATUS_COUNT; s++) begin
        int index = ring_index(position_of_status(s));
        if (capture_state[s] == 0) begin
          ring_known[index] = 1;
          ring_reset_capture[index] = capture_after_reset ? 1 + s : 0;
          if (s == POS_LOADED) begin
            ring_value[index] = capture_loaded;
            ring_tag[index] = 0;
          end else begin
            capture_t capture;
            capture.status = s;
            capture.t = capture_time[s];
            captures.push_back(capture);
            ring_value[index] = 0;
            ring_tag[index] = captures.size();
          end
        end else if (capture_state[s] == 2) begin
          ring_known[index] = 0;
          ring_tag[index] = 0;
          ring_reset_capture[index] = 0;
        end
        capture_state[s] = 1;
      end
    endfunction

    function void shift(bit value);
      place_captures();
      ring_head = (ring_head + RING_BITS - 1) % RING_BITS;
      ring_value[ring_head] = value;
      ring_known[ring_head] = 1;
      ring_tag[ring_head] = 0;
      ring_reset_capture[ring_head] = 0;
      shift_count = (shift_count + 1) % RING_BITS;
      if (shift_count == 0)
        shift_reached = 1;
      loaded = shift_reached && shift_count == 0;
    endfunction

    // A shift that may or may not take place: keep only the bits both outcomes agree on
    function void uncertain_shift(bit value);
      bit old_value[RING_BITS];
      bit old_known[RING_BITS];
      int old_tag[RING_BITS];
      place_captures();
      for (int q = 0; q < RING_BITS; q++) begin
        int index = ring_index(q);
        old_value[q] = ring_value[index];
        old_known[q] = ring_known[index];
        old_tag[q] = ring_tag[index];
      end
      ring_head = (ring_head + RING_BITS - 1) % RING_BITS;
      for (int q = 0; q < RING_BITS; q++) begin
        int index = ring_index(q);
        bit shifted_value = (q == 0) ? value : old_value[q - 1];
        bit shifted_known = (q == 0) ? 1'b1 : old_known[q - 1];
        int shifted_tag = (q == 0) ? 0 : old_tag[q - 1];
        ring_value[index] = shifted_value;
        ring_tag[index] = shifted_tag;
        ring_known[index] = shifted_known && old_known[q] && shifted_tag == 0 && old_tag[q] == 0
                            && shifted_value == old_value[q];
        ring_reset_capture[index] = 0;
      end
    endfunction

    // Captures before the first ring reset has acted are not judged. One in
    // the first four edges after a ring reset is marked for the bench's count.
    function void capture(real t);
      for (int s = 0; s < STATUS_COUNT; s++) begin
        capture_state[s] = ring_powered ? 0 : 2;
        capture_time[s] = t;
      end
      capture_loaded = loaded;
      capture_after_reset = edges_since_reset <= 4;
    endfunction

    // Every edge at which the ring reset acts clears the tiles' status
    // positions. The top's have no reset and still capture while the late
    // flag is low, but the capture after the reset always replaces them
    // before any shift, so they are left unknown here.
    function void reset_statuses();
      for (int s = 0; s < STATUS_COUNT; s++) begin
        if (s < 4) begin
          capture_state[s] = 2;
        end else begin
          int index = ring_index(position_of_status(s));
          ring_value[index] = 0;
          ring_known[index] = 1;
          ring_tag[index] = 0;
          ring_reset_capture[index] = 0;
          capture_state[s] = 1;
        end
      end
    endfunction

    // First edge at which a ring reset acts. Whether the shift due at that
    // edge still takes place is left open.
    function void ring_reset();
      ring_powered = 1;
      if (en_history[3])
        uncertain_shift(in_history[3]);
      foreach (en_history[n]) begin
        en_history[n] = 0;
        in_history[n] = 0;
      end
      armed = 0;
      shift_count = 0;
      shift_reached = 0;
      loaded = 0;
    endfunction

    // One ring_clk edge at time t with the inputs sampled there
    function void ring_step(real t, bit ring_rst_n, bit ring_en, bit ring_in);
      bit acting;
      bit en_now;
      bit late_before = late;
      bit early_before = early;
      bit part_before = shift_count != 0;
      bit late_samples = en_history[1] || en_history[2] || en_history[3];
      bit early_samples = 0;
      int index_last = ring_index(RING_BITS - 1);

      foreach (en_history[n])
        if (n < 5)
          early_samples |= en_history[n];

      // ring_out shows the last position of the cycle before
      out_value = ring_value[index_last];
      out_known = ring_known[index_last];
      out_tag = ring_tag[index_last];
      out_reset_capture = ring_reset_capture[index_last];

      for (int n = RESET_DELAY; n > 0; n--)
        ring_rst_history[n] = ring_rst_history[n - 1];
      ring_rst_history[0] = ring_rst_n;
      acting = !ring_rst_history[RESET_DELAY];

      en_now = 0;
      if (acting) begin
        if (ring_accepting || !ring_powered)
          ring_reset();
        ring_accepting = 0;
        edges_since_reset = 0;
        reset_statuses();
      end else begin
        ring_accepting = 1;
        edges_since_reset++;

        // ring_en counts once it was sampled low after a ring reset
        en_now = ring_en && armed;
        if (!ring_en)
          armed = 1;

        if (en_history[3])
          shift(in_history[3]);
        else if (!late_before)
          capture(t);

        for (int n = 5; n > 0; n--) begin
          en_history[n] = en_history[n - 1];
          in_history[n] = in_history[n - 1];
        end
        en_history[0] = en_now;
        in_history[0] = ring_in;
      end

      // Late flag: from two edges after a sample to four, and while the
      // shifts since the ring reset are not a whole multiple of L; it rises
      // two edges after a ring reset acts. The early flag covers the samples
      // from their own edge to five edges after, and the late flag one edge on.
      late = acting_history[1] || late_samples || part_before;
      early = acting || en_now || early_samples || late_before;
      for (int n = 2; n > 0; n--)
        acting_history[n] = acting_history[n - 1];
      acting_history[0] = acting;

      if ((!early && loaded) != ready)
        record_ready(t, !early && loaded);
      if (!early && early_before)
        early_fall = t;
    endfunction

    // Expected ring_out in the cycle after the last ring_step: 0, 1, or 2 when unknown
    function int expected_ring_out();
      if (!ring_powered || !out_known)
        return 2;
      if (out_tag == 0)
        return out_value;
      return status_at(captures[out_tag - 1].status, captures[out_tag - 1].t);
    endfunction

    // Status whose capture ring_out shows now, or -1
    function int ring_out_status();
      if (!ring_powered || !out_known || out_tag == 0)
        return -1;
      return captures[out_tag - 1].status;
    endfunction

    // Scan shift leaves every state undefined until both resets have acted.
    // The bench calls this as scan_en rises and again as it falls, since the
    // ring shifts on every edge in between.
    function void scan_shift();
      powered = 0;
      ring_powered = 0;
      foreach (words[n])
        words[n].known = 0;
      foreach (ring_known[q]) begin
        ring_known[q] = 0;
        ring_tag[q] = 0;
        ring_reset_capture[q] = 0;
      end
      foreach (capture_state[s])
        capture_state[s] = 2;
      out_known = 0;
    endfunction

    // The active contents, as the bench reads them for its own planning
    function int active_delay(int element);
      return delay_active[element];
    endfunction

    function int active_tap(int tile, int local_index, int beam);
      return tap_active[tile][local_index][beam];
    endfunction

    // Feeder output y[n] of an element, kept for 64 samples once it is Y_LAG samples behind the pins
    function void feed_sample(int element, longint n, output int i, output int q);
      i = y_i[element][n % 64];
      q = y_q[element][n % 64];
    endfunction

  endclass

endpackage
