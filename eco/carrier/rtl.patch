--- a/rtl/demod_tracker.sv
+++ b/rtl/demod_tracker.sv
@@ -420,7 +420,33 @@
   end
 
   assign state_write = {state14[63:35], early_late_next, state14[26:12], on_phase_next, state14[9:0]};
-  assign freq_next = carrier14[31:16] + (on_time14 ? 16'(error >>> 6) : bin_step14);
+
+  // Carrier pull-in
+  // For the first eight 8-PSK symbols of a packet the loop step is e scaled by 2^7 over the power
+  // of two at or below max(|re|, |im|), so that it no longer grows with the square of the level.
+  // An on-time sample carries its own index in index14 and the next one in state14, so index < 8
+  // is bit 3 of the one clear and bits 11:4 of the other clear.
+  logic        pull_in;
+  logic [11:0] level_bits;
+  logic [3:0]  level;
+  logic signed [20:0] scaled_error;
+  logic signed [20:0] pulled_error;
+  logic [15:0] loop_step;
+
+  assign pull_in = modulation14 & ~index14[3] & (state14[23:16] == 8'd0);
+  assign level_bits = size_re14 | size_im14;
+
+  always_comb begin
+    level = 4'd0;
+    for (int b = 1; b < 12; b++)
+      if (level_bits[b])
+        level = 4'(b);
+  end
+
+  assign scaled_error = {error, 7'd0};
+  assign pulled_error = scaled_error >>> level;
+  assign loop_step = pull_in ? 16'(pulled_error) : 16'(error >>> 6);
+  assign freq_next = carrier14[31:16] + (on_time14 ? loop_step : bin_step14);
 
   // A packet end clears the NCO, so that the next search holds the port DC unturned.
   logic [31:0] nco_next;
