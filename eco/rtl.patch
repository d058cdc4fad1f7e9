diff -ruN a/rtl/cuanza_ttd.sv b/rtl/cuanza_ttd.sv
--- a/rtl/cuanza_ttd.sv
+++ b/rtl/cuanza_ttd.sv
@@ -52,7 +52,7 @@
   logic [TILES-1:0] feeder_swap;
   logic accepted_toggle;
   logic refused_toggle;
-  logic phase_error_toggle;
+  logic phase_error;
 
   logic [TILES-1:0] lane_valid;
   logic [TILES-1:0][FEED_WIDTH-1:0] lane_data;
@@ -122,7 +122,7 @@
     .word_data          (word_data),
     .in_phase           (in_phase),
     .request            (request),
-    .phase_error_toggle (phase_error_toggle)
+    .phase_error        (phase_error)
   );
 
   // Beam switch
@@ -299,7 +299,7 @@
     .loaded             (ring_loaded),
     .accepted_toggle    (accepted_toggle),
     .refused_toggle     (refused_toggle),
-    .phase_error_toggle (phase_error_toggle),
+    .phase_error        (phase_error),
     .shadow_delay       (shadow_delay),
     .segment_out        (column_ring[0])
   );
diff -ruN a/rtl/top_pins.sv b/rtl/top_pins.sv
--- a/rtl/top_pins.sv
+++ b/rtl/top_pins.sv
@@ -1,10 +1,12 @@
 // Core pin registers and the sample phase lock
 //
 // Every core data pin has its register here, and we judge each word in the
-// cycle after its pin cycle. The first word with elem_valid or bsum_in_valid
-// locks the phase as even; from then on the words alternate even and odd
-// until the next core reset, and elem_valid on an odd word only flips the
-// phase error toggle.
+// cycle after its pin cycle. After a core reset the phase locks as even on the
+// first word with elem_valid, or on the first word with bsum_in_valid that
+// follows an accepted word without it; a beam-sum stream that is already
+// running when the reset ends fixes nothing. From then on the words alternate
+// even and odd until the next core reset, and elem_valid on an odd word only
+// sets the phase error flag, which holds until a core reset.
 
 module top_pins
   import cuanza_pkg::*;
@@ -29,7 +31,7 @@
   output logic [BSUM_WIDTH-1:0] word_data,
   output logic                  in_phase,
   output logic                  request,
-  output logic                  phase_error_toggle
+  output logic                  phase_error
 );
 
   logic elem_valid_q;
@@ -40,6 +42,7 @@
   logic locked;
   logic phase_odd;
   logic lock_now;
+  logic bsum_was_low;
 
   // Pin registers
   always_ff @(posedge clk) begin
@@ -62,8 +65,14 @@
     end
   end
 
-  // Phase lock
-  assign lock_now = !locked && (elem_valid_q || bsum_in_valid_q);
+  // Phase lock. bsum_was_low: the previous word was accepted (running) and
+  // had no bsum_in_valid. It has no reset of its own: the reset term of its
+  // input keeps it known while the core is in reset.
+  always_ff @(posedge clk) begin
+    bsum_was_low <= rst_n && running && !bsum_in_valid_q;
+  end
+
+  assign lock_now = !locked && (elem_valid_q || (bsum_in_valid_q && bsum_was_low));
   assign in_phase = locked || lock_now;
   assign word_odd = locked && phase_odd;
 
@@ -89,11 +98,13 @@
   // coarse delay still zeroes.
   assign cascade_odd = !in_phase || word_odd;
 
+  // Phase error: set by the first elem_valid on an odd word, held until a
+  // core reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      phase_error_toggle <= 1'b0;
+      phase_error <= 1'b0;
     end else if (word_odd && elem_valid_q) begin
-      phase_error_toggle <= !phase_error_toggle;
+      phase_error <= 1'b1;
     end
   end
 
diff -ruN a/rtl/top_ring_segment.sv b/rtl/top_ring_segment.sv
--- a/rtl/top_ring_segment.sv
+++ b/rtl/top_ring_segment.sv
@@ -11,7 +11,7 @@
   input  logic                                 loaded,
   input  logic                                 accepted_toggle,
   input  logic                                 refused_toggle,
-  input  logic                                 phase_error_toggle,
+  input  logic                                 phase_error,
   output logic [ELEMENTS-1:0][DELAY_WIDTH-1:0] shadow_delay,
   output logic                                 segment_out
 );
@@ -44,7 +44,7 @@
     .STAGES (2)
   ) phase_error_sync (
     .clk (ring_clk),
-    .d   (phase_error_toggle),
+    .d   (phase_error),
     .q   (phase_error_seen)
   );
 
