--- a/model/chip_reference_pkg.sv
+++ b/model/chip_reference_pkg.sv
@@ -86,6 +86,7 @@
     bit locked = 0;
     longint lock_cycle = 0;
     real lock_time = 0.0;
+    bit bsum_low_before = 0;
     bit switch_previous = 0;
 
     // Element samples, feeder outputs and taps, by sample number
@@ -220,6 +221,14 @@
       status_change(s, t_lo, t_hi, toggle_value[s]);
     endfunction
 
+    // A status that is a level: set once, cleared only by a core reset
+    function void set_status(int s, real t_lo, real t_hi);
+      if (toggle_value[s])
+        return;
+      toggle_value[s] = 1;
+      status_change(s, t_lo, t_hi, 1);
+    endfunction
+
     // Value of a core-domain status as the ring captured it at time t: 0, 1, or 2 when unknown
     function int status_at(int s, real t);
       int value = 2;
@@ -286,12 +295,14 @@
         core_reset(c, t);
       core_accepting = rst_history[RESET_DELAY];
 
-      // Lock
-      if (core_accepting && !locked && (elem_valid || bsum_valid)) begin
+      // Lock. A beam-sum word locks only after an accepted word without
+      // bsum_in_valid, so a stream that runs through a core reset fixes nothing.
+      if (core_accepting && !locked && (elem_valid || (bsum_valid && bsum_low_before))) begin
         locked = 1;
         lock_cycle = c;
         lock_time = t;
       end
+      bsum_low_before = core_accepting && !bsum_valid;
 
       word.cycle = c;
       word.data = bsum_data;
@@ -315,7 +326,7 @@
             x_q[e][word.sample % 512] = elem_valid ? byte'(lane_q(elem_data, e)) : 0;
           end
         end else if (elem_valid) begin
-          toggle_status(STATUS_PHASE_ERROR, t, t + 10 * core_period);
+          set_status(STATUS_PHASE_ERROR, t, t + 10 * core_period);
         end
       end
 
--- a/tb/cuanza_ttd_tb.sv
+++ b/tb/cuanza_ttd_tb.sv
@@ -381,8 +381,15 @@
   bit bsum_valid_plan[longint];
   bit [511:0] elem_data_plan[longint];
 
+  // With array_paced set, elem_valid is high on the even cycles of the
+  // array, counted from array_even, also while the core is in reset and
+  // before the lock
+  bit array_paced = 0;
+  longint array_even = 0;
+
   // Pin histories for the measured figures, by cycle modulo HISTORY
   bit [319:0] input_history[HISTORY];
+  bit input_valid_history[HISTORY];
   bit [319:0] output_history[HISTORY];
   bit output_valid_history[HISTORY];
   bit judged_history[HISTORY];
@@ -539,6 +546,8 @@
     drive_elem_valid = 0;
     if (elem_enable)
       drive_elem_valid = model_locked() ? even_cycle(core_cycle) && !stimulus.chance(elem_gap_percent) : 1'b1;
+    if (elem_enable && array_paced)
+      drive_elem_valid = (core_cycle - array_even) % 2 == 0;
     if (elem_valid_plan.exists(core_cycle)) begin
       drive_elem_valid = elem_valid_plan[core_cycle];
       elem_valid_plan.delete(core_cycle);
@@ -566,6 +575,7 @@
     beam_switch = drive_switch;
     scan_in = scan_en ? 10'($urandom) : '0;
     input_history[core_cycle % HISTORY] = drive_bsum_data;
+    input_valid_history[core_cycle % HISTORY] = drive_bsum_valid;
 
     foreach (branches[n])
       branches[n].core_step(core_cycle, t_edge, rst_drive, drive_elem_valid, drive_elem_data,
@@ -750,6 +760,7 @@
       bsum_kind = BSUM_RANDOM;
       elem_gap_percent = 0;
       bsum_gap_percent = 0;
+      array_paced = 0;
       switch_high.delete();
       elem_valid_plan.delete();
       elem_data_plan.delete();
@@ -1516,7 +1527,7 @@
     case (status)
       STATUS_ACCEPTED: return "accepted_toggle";
       STATUS_REFUSED: return "refused_toggle";
-      STATUS_PHASE_ERROR: return "phase_error_toggle";
+      STATUS_PHASE_ERROR: return "phase_error";
     endcase
     if (status % 2 == 0)
       return $sformatf("tile %0d ready", tile_of_ring_order((status - 4) / 2));
@@ -1872,6 +1883,238 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Sample phase lock and the phase error flag
+
+  // elem_valid on the odd cycle of each of the next sample periods, and low on their even cycles
+  function automatic void odd_phase_samples(int samples);
+    longint c = core_cycle + 2;
+    if (even_cycle(c))
+      c++;
+    for (int n = 0; n < samples; n++) begin
+      elem_valid_plan[c + 2 * n - 1] = 0;
+      elem_valid_plan[c + 2 * n] = 1;
+    end
+  endfunction
+
+  // Two elem_valid on odd cycles, one sample apart
+  function automatic void two_odd_samples();
+    longint c = core_cycle + 5;
+    if (even_cycle(c))
+      c++;
+    elem_valid_plan[c] = 1;
+    elem_valid_plan[c + 2] = 1;
+  endfunction
+
+  // bsum_out_valid of the words from the first accepted cycle after a core
+  // reset to the one after the lock: only words from the lock on are valid
+  task automatic check_lock(longint first_accepted, longint lock, string what);
+    core_wait_until(lock + BSUM_LATENCY + 1);
+    if (branches[0].lock_cycle != lock)
+      fail($sformatf("bench: %s: the model locked in cycle %0d, expected %0d", what, branches[0].lock_cycle, lock));
+    if (!input_valid_history[lock % HISTORY] || !input_valid_history[(lock + 1) % HISTORY])
+      fail($sformatf("bench: %s: no beam-sum words in the lock cycle %0d and the next", what, lock));
+    for (longint c = first_accepted; c <= lock + 1; c++) begin
+      bit expected = input_valid_history[c % HISTORY] && c >= lock;
+      if (output_valid_history[(c + BSUM_LATENCY) % HISTORY] != expected)
+        fail($sformatf("%s: bsum_out_valid %b for the word of cycle %0d, expected %b with the lock in cycle %0d",
+                       what, output_valid_history[(c + BSUM_LATENCY) % HISTORY], c, expected, lock));
+    end
+  endtask
+
+  // A load, with the phase error flag read back as expected
+  task automatic check_phase_error(logic expected, string what);
+    clear_readback();
+    stimulus.draw(D_MIN, 40);
+    load_config();
+    check_readback(STATUS_PHASE_ERROR, expected, what);
+  endtask
+
+  // Two odd-cycle samples in mid-traffic set phase_error, which every later
+  // load reads as 1 until a core reset clears it
+  task automatic test_phase_error_held();
+    longint first_accepted;
+
+    power_up();
+    start_traffic();
+    stimulus.draw(D_MIN, 40);
+    load_config();
+    switch_and_settle(300);
+    check_phase_error(0, "load before any odd-cycle sample");
+    switch_and_settle(300);
+
+    step("two odd-cycle samples one sample apart");
+    two_odd_samples();
+    core_wait(100);
+    for (int n = 1; n <= 3; n++) begin
+      check_phase_error(1, $sformatf("load %0d after two odd-cycle samples", n));
+      switch_and_settle(300);
+    end
+
+    step("core reset alone, stream words and a request in the first accepted cycle");
+    first_accepted = core_reset_at(core_cycle + 2, 3);
+    request_at(first_accepted);
+    check_lock(first_accepted, first_accepted, "core reset after two odd-cycle samples");
+    check_decision(first_accepted, ACCEPT, "request in the lock cycle after a core reset");
+    core_wait(200);
+    check_phase_error(0, "load after a core reset");
+    switch_and_settle(300);
+  endtask
+
+  // The element stream on the odd phase, an even number of samples before
+  // each load: every sample dropped, phase_error read as 1 at each load
+  task automatic test_phase_error_stream();
+    power_up();
+    start_traffic();
+    stimulus.draw(D_MIN, 40);
+    load_config();
+    switch_and_settle(300);
+
+    step("element stream on the odd phase");
+    odd_phase_samples(64);
+    core_wait(300);
+    for (int n = 1; n <= 3; n++) begin
+      clear_readback();
+      stimulus.draw(D_MIN, 40);
+      ring.burst(stimulus.image());
+
+      // Statuses taken, more odd-cycle samples during the burst
+      ring_wait(SLOW_BITS);
+      odd_phase_samples(1000);
+      wait_ring_idle();
+      check_readback(STATUS_PHASE_ERROR, 1, $sformatf("load %0d with the element stream on the odd phase", n));
+    end
+    switch_and_settle(300);
+  endtask
+
+  // Ring resets alone after two odd-cycle samples leave phase_error set.
+  // Each load starts at the first edge that counts ring_en after its reset.
+  task automatic test_phase_error_ring_reset();
+    int low_cycles[2] = '{3, 2};
+    longint checked;
+
+    power_up();
+    start_traffic();
+    stimulus.draw(D_MIN, 40);
+    load_config();
+    switch_and_settle(300);
+
+    step("two odd-cycle samples one sample apart");
+    two_odd_samples();
+    core_wait(100);
+
+    foreach (low_cycles[n]) begin
+      string what = $sformatf("load right after a ring reset of %0d cycles", low_cycles[n]);
+      step(what);
+      checked = reset_captures_checked;
+      ring.hold(low_cycles[n], 1, 0);
+      ring.hold(RESET_DELAY + 1, 0, 0);
+      check_phase_error(1, what);
+      if (reset_captures_checked - checked != STATUS_COUNT)
+        fail($sformatf("bench: %s: %0d of %0d statuses taken after the ring reset read back", what,
+                       reset_captures_checked - checked, STATUS_COUNT));
+      switch_and_settle(300, ACCEPT, "switch after a load that began right after a ring reset");
+    end
+    check_phase_error(1, "second load after the ring resets");
+  endtask
+
+  // Core resets alone in mid-traffic: bsum_in_valid high on every cycle and
+  // elem_valid on the even cycles of the array, also while the core is in
+  // reset. Whichever cycle the reset ends on, the chip locks on the next
+  // elem_valid, reads no phase error, and contributes from its first switch.
+  // Two odd-cycle samples before each reset set the flag that it clears.
+  task automatic test_lock_mid_traffic();
+    int low_cycles[3] = '{3, 3, 2};
+    int array_odd[3] = '{0, 1, 1};
+
+    power_up();
+    start_traffic();
+    stimulus.draw_distinct();
+    load_config();
+    switch_and_settle(300);
+    array_even = branches[0].lock_cycle;
+    array_paced = 1;
+
+    foreach (low_cycles[n]) begin
+      longint first_low = core_cycle + 10;
+      longint first_accepted;
+      string what = $sformatf("core reset of %0d cycles, first accepted cycle %s in the array", low_cycles[n],
+                              array_odd[n] ? "odd" : "even");
+
+      // Reset and lock
+      step(what);
+      two_odd_samples();
+      if ((first_low + low_cycles[n] + RESET_DELAY - array_even) % 2 != array_odd[n])
+        first_low++;
+      first_accepted = core_reset_at(first_low, low_cycles[n]);
+
+      // A request in the first accepted cycle, if that is odd, comes before the lock
+      if (array_odd[n])
+        request_at(first_accepted);
+      core_wait_until(first_accepted);
+      watch_zero(first_accepted + BSUM_LATENCY);
+      check_lock(first_accepted, first_accepted + array_odd[n], what);
+      if (array_odd[n])
+        check_decision(first_accepted, REFUSE, "request in the first accepted cycle, before the lock");
+      core_wait(200);
+
+      // Load and first switch
+      clear_readback();
+      stimulus.draw_distinct();
+      load_config();
+      check_readback(STATUS_PHASE_ERROR, 0, {"load after a ", what});
+      check_ready_readback(0, {"load after a ", what});
+      first_switch({"first switch after a ", what});
+      core_wait(200);
+    end
+    array_paced = 0;
+  endtask
+
+  // Core resets with both streams off and the beam-sum stream from the
+  // second accepted cycle on: it locks on its first word, as in release 1.2
+  task automatic test_lock_bsum_start();
+    int low_cycles[2] = '{3, 2};
+
+    power_up();
+    start_traffic();
+    stimulus.draw_distinct();
+    load_config();
+    switch_and_settle(300);
+
+    foreach (low_cycles[n]) begin
+      longint first_accepted;
+      string what = $sformatf("core reset of %0d cycles, beam-sum stream from the second accepted cycle",
+                              low_cycles[n]);
+
+      // Reset with the streams off. A request in the first accepted cycle
+      // comes before the lock.
+      step(what);
+      elem_enable = 0;
+      bsum_enable = 0;
+      first_accepted = core_reset_at(core_cycle + 10, low_cycles[n]);
+      request_at(first_accepted);
+      core_wait_until(first_accepted);
+
+      // Lock on the first beam-sum word
+      bsum_enable = 1;
+      watch_zero(first_accepted + BSUM_LATENCY);
+      check_lock(first_accepted, first_accepted + 1, what);
+      check_decision(first_accepted, REFUSE, "request in the first accepted cycle, before the lock");
+      core_wait(30);
+      elem_enable = 1;
+      core_wait(200);
+
+      // Load and first switch
+      clear_readback();
+      stimulus.draw_distinct();
+      load_config();
+      check_readback(STATUS_PHASE_ERROR, 0, {"load after a ", what});
+      check_ready_readback(0, {"load after a ", what});
+      first_switch({"first switch after a ", what});
+      core_wait(200);
+    end
+  endtask
+
+  // ----------------------------------------------------------------------
   // Main
 
   function automatic int name_seed(string name);
@@ -1946,6 +2189,11 @@
         "scan_reset": test_scan_reset();
         "flag_fall_load": test_flag_fall_load();
         "flag_fall_reset": test_flag_fall_reset();
+        "phase_error_held": test_phase_error_held();
+        "phase_error_stream": test_phase_error_stream();
+        "phase_error_ring_reset": test_phase_error_ring_reset();
+        "lock_mid_traffic": test_lock_mid_traffic();
+        "lock_bsum_start": test_lock_bsum_start();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
