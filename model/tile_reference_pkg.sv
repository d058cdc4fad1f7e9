// Cycle model of one tile at its own ports
package tile_reference_pkg;
  import reference_pkg::*;

  typedef struct {
    real t_lo;
    real t_hi;
    bit value;
  } tile_change_t;

  typedef struct {
    longint cycle;
    bit [319:0] data;
    bit valid;
    bit odd;
    bit swap;
    bit accepted;
    bit known;
    int sum_i[SLOTS];
    int sum_q[SLOTS];
  } tile_word_t;

  localparam int TILE_STATUS_READY = 0;
  localparam int TILE_STATUS_SWAP = 1;
  localparam int TILE_SYNC_MARGIN = 4;
  localparam int FEED_LEAD = 4;
  localparam int FEED_HISTORY = 64;
  localparam real TILE_STATUS_MARGIN_NS = 70.0;

  class tile_reference;

    real core_period = 1.0;
    string error_text = "";

    // Core domain
    longint core_next = 0;
    bit rst_registered = 1;
    bit accepting = 1;
    bit powered = 0;
    int feed_i[TILE_ELEMENTS][FEED_HISTORY];
    int feed_q[TILE_ELEMENTS][FEED_HISTORY];
    longint feed_cycle[FEED_HISTORY];
    longint feed_count = 0;
    longint newest = -1;
    longint window_sample[WINDOW_DEPTH];
    int tap_active[TILE_ELEMENTS][BEAMS];
    bit swap_toggle = 0;
    bit windows_ready = 0;
    bit matrix_loaded = 0;
    longint swap_loads = 0;
    tile_word_t words[$];
    real load_times[$];

    // Selected taps that saturated or were rounded from exactly one half
    longint taps_used = 0;
    longint taps_saturated_high = 0;
    longint taps_saturated_low = 0;
    longint taps_half_positive = 0;
    longint taps_half_negative = 0;

    // ring_busy as the synchronizer in the core domain sees it
    bit busy_pin = 1;
    real busy_edges[$];

    // Statuses
    tile_change_t status_changes[2][$];

    // Ring segment
    bit seg_value[SEGMENT_BITS];
    bit seg_known[SEGMENT_BITS];
    real seg_tag_time[SEGMENT_BITS];
    int seg_tag[SEGMENT_BITS];
    bit seg_cleared[SEGMENT_BITS];
    int capture_state[2];
    real capture_time[2];
    bit ring_rst_registered = 1;
    bit ring_powered = 0;
    longint status_ones_cleared = 0;

    function new();
      foreach (seg_known[q]) begin
        seg_known[q] = 0;
        seg_cleared[q] = 0;
      end
      foreach (capture_state[s])
        capture_state[s] = 2;
      foreach (tap_active[i, b])
        tap_active[i][b] = 0;
      foreach (window_sample[d])
        window_sample[d] = -1;
    endfunction

    function void status_change(int s, real t_lo, real t_hi, bit value);
      tile_change_t change;
      change.t_lo = t_lo;
      change.t_hi = t_hi;
      change.value = value;
      status_changes[s].push_back(change);
    endfunction

    function int status_at(int s, real t);
      int value = 2;
      for (int n = 0; n < status_changes[s].size(); n++) begin
        if (t >= status_changes[s][n].t_hi + TILE_STATUS_MARGIN_NS)
          value = status_changes[s][n].value;
        else if (t >= status_changes[s][n].t_lo)
          value = 2;
      end
      return value;
    endfunction

    // ------------------------------------------------------------------
    // Core domain

    // Control state at the end of the first cycle with the registered reset low
    function void reset(real t);
      powered = 1;
      feed_count = 0;
      newest = -1;
      foreach (window_sample[d])
        window_sample[d] = -1;
      foreach (tap_active[i, b])
        tap_active[i][b] = 0;
      swap_toggle = 0;
      windows_ready = 0;
      matrix_loaded = 0;
      status_change(TILE_STATUS_READY, t - core_period, t + 2 * core_period, 0);
      status_change(TILE_STATUS_SWAP, t - core_period, t + 2 * core_period, 0);
    endfunction

    function void count_tap(int y0, int y1, int y2, int y3, int phase);
      int sum = COEFFICIENTS[phase][0] * y0 + COEFFICIENTS[phase][1] * y1 + COEFFICIENTS[phase][2] * y2
                + COEFFICIENTS[phase][3] * y3;
      int rounded = (sum + 32) >>> 6;
      taps_used++;
      if (rounded > 511)
        taps_saturated_high++;
      if (rounded < -512)
        taps_saturated_low++;
      if ((sum & 63) == 32) begin
        if (sum > 0)
          taps_half_positive++;
        else
          taps_half_negative++;
      end
    endfunction

    // Tap j of the window, zero past the last tap
    function int window_tap(int local_index, int j, bit quadrature);
      int y[4];
      longint n;
      if (j >= TAPS)
        return 0;
      n = window_sample[j / 4];
      for (int back = 0; back < 4; back++) begin
        if (n - back < 0)
          y[back] = 0;
        else if (quadrature)
          y[back] = feed_q[local_index][(n - back) % FEED_HISTORY];
        else
          y[back] = feed_i[local_index][(n - back) % FEED_HISTORY];
      end
      count_tap(y[0], y[1], y[2], y[3], j % 4);
      return tap_value(y[0], y[1], y[2], y[3], j % 4);
    endfunction

    // The ready status: windows refilled and a matrix loaded since the core reset
    function bit contributes();
      return windows_ready && matrix_loaded;
    endfunction

    function void partial(bit odd, output int sum_i[SLOTS], output int sum_q[SLOTS]);
      for (int s = 0; s < SLOTS; s++) begin
        sum_i[s] = 0;
        sum_q[s] = 0;
        if (!contributes())
          continue;
        for (int i = 0; i < TILE_ELEMENTS; i++) begin
          int j = tap_active[i][s + 8 * odd];
          sum_i[s] += window_tap(i, j, 0);
          sum_q[s] += window_tap(i, j, 1);
        end
      end
    endfunction

    // ring_busy low as the tile's synchronizer shows it around time t
    function bit busy_low_at(real t);
      foreach (busy_edges[n]) begin
        if (busy_edges[n] > t - TILE_SYNC_MARGIN * core_period && busy_edges[n] < t + TILE_SYNC_MARGIN * core_period
            && error_text == "")
          error_text = $sformatf("bench: swap marker at %0.3f ns too close to a ring_busy edge", t);
      end
      return !busy_pin;
    endfunction

    // Cycle c ends at the clock edge at time t; the word of cycle c uses the
    // window and matrix as they were before that edge.
    function void core_step(longint c, real t, bit rst_n, bit valid, bit odd, bit swap, bit [319:0] data,
                            bit feed_valid, bit [63:0] feed_data);
      tile_word_t word;
      bit now_accepting = rst_registered;

      if (c != core_next)
        error_text = $sformatf("tile model stepped out of order: cycle %0d, expected %0d", c, core_next);
      core_next = c + 1;
      rst_registered = rst_n;

      word.cycle = c;
      word.data = data;
      word.valid = valid;
      word.odd = odd;
      word.swap = swap;
      word.accepted = now_accepting;
      word.known = powered;
      for (int s = 0; s < SLOTS; s++) begin
        word.sum_i[s] = 0;
        word.sum_q[s] = 0;
      end
      if (powered)
        partial(odd, word.sum_i, word.sum_q);
      words.push_back(word);

      // The registered reset acts at the end of its first low cycle
      if (!now_accepting) begin
        if (accepting || !powered)
          reset(t);
        accepting = 0;
        return;
      end
      accepting = 1;

      if (feed_valid) begin
        for (int i = 0; i < TILE_ELEMENTS; i++) begin
          feed_i[i][feed_count % FEED_HISTORY] = int'($signed(feed_data[16 * i + 8 +: 8]));
          feed_q[i][feed_count % FEED_HISTORY] = int'($signed(feed_data[16 * i +: 8]));
        end
        feed_cycle[feed_count % FEED_HISTORY] = c;
        feed_count++;
      end

      // Window and matrix load at the end of an odd word, with or without a new sample
      if (odd) begin
        bit contributed = contributes();
        while (newest + 1 < feed_count && feed_cycle[(newest + 1) % FEED_HISTORY] <= c - FEED_LEAD)
          newest++;
        for (int d = WINDOW_DEPTH - 1; d > 0; d--)
          window_sample[d] = window_sample[d - 1];
        window_sample[0] = newest;
        if (window_sample[0] >= READY_SAMPLE)
          windows_ready = 1;
        if (swap) begin
          load_times.push_back(t);
          if (load_times.size() > 4)
            void'(load_times.pop_front());
          if (busy_low_at(t)) begin
            bit [SEGMENT_BITS-1:0] shadow = shadow_vector();
            if (!shadow_known() && error_text == "")
              error_text = $sformatf("bench: swap marker in cycle %0d while the shadow bits are unknown", c);
            for (int i = 0; i < TILE_ELEMENTS; i++)
              for (int b = 0; b < BEAMS; b++)
                tap_active[i][b] = int'(shadow[2 + matrix_offset(i, b, 0) +: TAP_BITS]);
            swap_toggle = !swap_toggle;
            matrix_loaded = 1;
            swap_loads++;
            status_change(TILE_STATUS_SWAP, t - 2 * core_period, t + 2 * core_period, swap_toggle);
          end
        end
        if (contributes() && !contributed)
          status_change(TILE_STATUS_READY, t - 2 * core_period, t + 2 * core_period, 1);
      end
    endfunction

    // Expected bsum_out in cycle core_next. The data always carries its
    // partial sum; a reset drops the word's valid and swap and sets odd.
    function void expected_word(output bit valid_known, output bit valid, output bit flags_known,
                                output bit odd, output bit swap, output bit data_known, output bit [319:0] data,
                                output longint input_cycle);
      tile_word_t word;
      bit next_accepted;
      valid_known = 0;
      valid = 0;
      flags_known = 0;
      odd = 0;
      swap = 0;
      data_known = 0;
      data = '0;
      input_cycle = core_next - TILE_LATENCY;
      while (words.size() > 0 && words[0].cycle < input_cycle)
        void'(words.pop_front());
      if (words.size() < 2 || words[0].cycle != input_cycle)
        return;
      word = words.pop_front();
      if (!word.known)
        return;
      next_accepted = words[0].accepted;
      valid_known = 1;
      valid = word.valid && word.accepted && next_accepted;
      flags_known = 1;
      if (word.accepted && next_accepted) begin
        odd = word.odd;
        swap = word.swap;
      end else begin
        odd = 1;
        swap = 0;
      end
      data_known = 1;
      data = add_slots(word.data, word.sum_i, word.sum_q);
    endfunction

    // ------------------------------------------------------------------
    // Ring domain

    // Captures before the first ring reset has acted are not judged
    function void capture(real t);
      for (int s = 0; s < 2; s++) begin
        capture_state[s] = ring_powered ? 0 : 2;
        capture_time[s] = t;
      end
    endfunction

    // The ring reset clears both status positions, whether or not the segment shifts
    function void clear_status();
      for (int s = 0; s < 2; s++) begin
        if (capture_state[s] == 1 && seg_known[s] && seg_tag[s] == 0 && seg_value[s])
          status_ones_cleared++;
        seg_value[s] = 0;
        seg_known[s] = 1;
        seg_tag[s] = 0;
        seg_cleared[s] = 1;
        capture_state[s] = 1;
      end
    endfunction

    function void shift(bit value);
      for (int s = 0; s < 2; s++) begin
        if (capture_state[s] == 0) begin
          seg_known[s] = 1;
          seg_tag[s] = s + 1;
          seg_tag_time[s] = capture_time[s];
          seg_cleared[s] = 0;
        end else if (capture_state[s] == 2) begin
          seg_known[s] = 0;
          seg_tag[s] = 0;
          seg_cleared[s] = 0;
        end
        capture_state[s] = 1;
      end
      for (int q = SEGMENT_BITS - 1; q > 0; q--) begin
        seg_value[q] = seg_value[q - 1];
        seg_known[q] = seg_known[q - 1];
        seg_tag[q] = seg_tag[q - 1];
        seg_tag_time[q] = seg_tag_time[q - 1];
        seg_cleared[q] = seg_cleared[q - 1];
      end
      seg_value[0] = value;
      seg_known[0] = 1;
      seg_tag[0] = 0;
      seg_cleared[0] = 0;
    endfunction

    // The bench reports every change of ring_busy at the time it drives it
    function void busy_pin_change(real t, bit value);
      if (value == busy_pin)
        return;
      busy_pin = value;
      busy_edges.push_back(t);
      if (busy_edges.size() > 4)
        void'(busy_edges.pop_front());
      foreach (load_times[n]) begin
        if (load_times[n] > t - TILE_SYNC_MARGIN * core_period && error_text == "")
          error_text = $sformatf("bench: ring_busy edge at %0.3f ns too close to a swap marker", t);
      end
    endfunction

    // The segment shifts whenever ring_en is high. The status positions take
    // the status only while both ring_en and ring_busy are low, and read 0
    // from a ring reset until then.
    function void ring_step(real t, bit ring_rst_n, bit ring_en, bit ring_busy, bit ring_in);
      bit now_accepting = ring_rst_registered;
      ring_rst_registered = ring_rst_n;
      if (ring_en)
        shift(ring_in);
      if (!now_accepting) begin
        ring_powered = 1;
        clear_status();
      end else if (!ring_en && !ring_busy) begin
        capture(t);
      end
    endfunction

    // ring_out after the last ring_step: 0, 1, or 2 when unknown
    function int expected_ring_out();
      int q = SEGMENT_BITS - 1;
      if (!ring_powered || !seg_known[q])
        return 2;
      if (seg_tag[q] == 0)
        return seg_value[q];
      return status_at(seg_tag[q] - 1, seg_tag_time[q]);
    endfunction

    // Status that ring_out shows after the last ring_step: 0 for a shadow bit,
    // 1 + TILE_STATUS_READY or 1 + TILE_STATUS_SWAP for a captured status
    function int ring_out_tag();
      return seg_tag[SEGMENT_BITS - 1];
    endfunction

    // Whether ring_out shows a status position as a ring reset cleared it
    function bit ring_out_cleared();
      return seg_cleared[SEGMENT_BITS - 1];
    endfunction

    // ------------------------------------------------------------------
    // Scan shift

    // Scan shift leaves every state undefined until both resets have acted
    function void scan_shift();
      powered = 0;
      ring_powered = 0;
      foreach (words[n])
        words[n].known = 0;
      foreach (seg_known[q]) begin
        seg_known[q] = 0;
        seg_tag[q] = 0;
        seg_cleared[q] = 0;
      end
      foreach (capture_state[s])
        capture_state[s] = 2;
    endfunction

    function bit [SEGMENT_BITS-1:0] shadow_vector();
      bit [SEGMENT_BITS-1:0] vector;
      for (int q = 0; q < SEGMENT_BITS; q++)
        vector[q] = seg_value[q];
      return vector;
    endfunction

    function bit shadow_known();
      for (int q = 2; q < SEGMENT_BITS; q++)
        if (!seg_known[q] || seg_tag[q] != 0)
          return 0;
      return 1;
    endfunction

  endclass

endpackage
