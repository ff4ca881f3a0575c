--- a/rtl/pea_ring.sv	2026-12-22 14:15:16.402860760 +0000
+++ b/rtl/pea_ring.sv	2026-12-22 14:20:00.411121168 +0000
@@ -3,6 +3,13 @@
 // carries the word to clk, where the active configuration loads it once the
 // operation port has drained the array. The shadow changes only while both
 // sides of the handshake are idle, so clk only ever sees whole words.
+//
+// From release 1.2 a capture (ring_update and ring_shift both 1 on an idle
+// ring) reads the active configuration back: a second four-phase handshake
+// has clk load a read-back register from config_word, and the ring side
+// loads the shift register from it once it sees the acknowledge. The clk
+// side of the capture has no rst_n, so a reset of the array neither delays
+// nor restarts a capture.
 module pea_ring
   import pea_pkg::*;
 (
@@ -39,10 +46,21 @@
   logic             take;
   logic             clk_active;
 
+  logic             ring_busy;
+  logic             capture_start;
+  logic             capture_request;
+  logic             capture_ack_seen;
+  logic             capture_load;
+  logic             capture_seen;
+  logic             capture_taken;
+  logic             readback_load;
+  logic             clk_readback;
+  logic [CFG_W-1:0] readback;
+
   // shift register
   pea_clock_gate u_gate_shift (
     .clk         (clk_ring),
-    .enable      (ring_shift | ~rst_ring_n),
+    .enable      ((ring_shift & ~capture_start) | capture_load | ~rst_ring_n),
     .test_enable (scan_en),
     .gated_clk   (clk_shift)
   );
@@ -51,7 +69,7 @@
     if (!rst_ring_n) begin
       shift_reg <= '0;
     end else begin
-      shift_reg <= {shift_reg[CFG_W-2:0], ring_in};
+      shift_reg <= capture_load ? readback : {shift_reg[CFG_W-2:0], ring_in};
     end
   end
 
@@ -59,7 +77,8 @@
 
   // shadow register, deliberately without reset
   assign ring_idle = ~request & ~acknowledge_seen;
-  assign shadow_load = ring_update & ~ring_shift & ring_idle;
+  assign ring_busy = ~ring_idle | capture_request | capture_ack_seen;
+  assign shadow_load = ring_update & ~ring_shift & ~ring_busy;
 
   pea_clock_gate u_gate_shadow (
     .clk         (clk_ring),
@@ -119,6 +138,56 @@
     end
   end
 
+  // capture request, ring side: set on a capture, cleared when the
+  // acknowledge is seen, on the edge that loads the shift register
+  assign capture_start = ring_update & ring_shift & ~ring_busy;
+  assign capture_load = capture_request & capture_ack_seen;
+
+  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      capture_request <= 1'b0;
+    end else if (capture_start) begin
+      capture_request <= 1'b1;
+    end else if (capture_ack_seen) begin
+      capture_request <= 1'b0;
+    end
+  end
+
+  pea_sync u_sync_capture_ack (
+    .clk   (clk_ring),
+    .rst_n (rst_ring_n),
+    .d     (capture_taken),
+    .q     (capture_ack_seen)
+  );
+
+  // capture, clk side, without rst_n: it follows the ring side's request
+  // within three clk cycles from any state
+  pea_sync u_sync_capture (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (capture_request),
+    .q     (capture_seen)
+  );
+
+  always_ff @(posedge clk) begin
+    capture_taken <= capture_seen;
+  end
+
+  // read-back register, loaded when the request is first seen and held
+  // until the next capture
+  assign readback_load = capture_seen & ~capture_taken;
+
+  pea_clock_gate u_gate_readback (
+    .clk         (clk),
+    .enable      (readback_load),
+    .test_enable (scan_en),
+    .gated_clk   (clk_readback)
+  );
+
+  always_ff @(posedge clk_readback) begin
+    readback <= config_word;
+  end
+
   // active configuration
   pea_clock_gate u_gate_active (
     .clk         (clk),
