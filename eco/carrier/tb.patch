--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -22,6 +22,7 @@
   localparam int SWEEP_MIN_COMMITS = 2 * SWEEP_OFFSETS;
   localparam real HCLK_PERIOD_NS = 4.0;
   localparam real HCLK_PHASE_NS = 1.337;
+  localparam string CASE_ROOT = "build/carrier/src/tests/cases/";
 
   // Register map
   localparam logic [11:0] ID = 12'h000;
@@ -635,7 +636,7 @@
     string folder;
 
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_ROOT, name, "/"};
     require_file({folder, "config.hex"});
     require_file({folder, "stimulus.hex"});
     require_file({folder, "expected.hex"});
@@ -1118,6 +1119,62 @@
     if (psk_symbols == 0)
       fail("no differential 8-PSK symbol word in the case");
     check_floor_exactness();
+    // The run's summary names the case loaded last, so the errors of this case are counted here
+    $display("case %s: %0d errors", case_name, errors + master.errors);
+    run_d8psk_edge();
+  endtask
+
+  // Bin-edge 8-PSK case
+  logic [8:0] sent_steps [MAX_WORDS];
+
+  task automatic run_d8psk_edge();
+    string path;
+    int lines = 0;
+    int decided = 0;
+    int wrong = 0;
+
+    load_case("d8psk_edge");
+    // Back to exact matching, since the floor replays leave the scoreboard in log mode
+    match_mode = MATCH_ALL;
+    run_stream_case("d8psk_edge", 1'b0, 0.0);
+    check_every_channel_synced();
+    $display("  %0d differential 8-PSK symbols checked", psk_symbols);
+    if (psk_symbols == 0)
+      fail("no differential 8-PSK symbol word in d8psk_edge");
+
+    // Steps sent, one line for each expected word, 8 where the word decides none
+    path = {CASE_ROOT, "d8psk_edge/decisions.hex"};
+    if (!file_exists(path)) begin
+      fail($sformatf("cannot read %s", path));
+      return;
+    end
+    foreach (sent_steps[w]) sent_steps[w] = {1'b1, 8'h0};
+    $readmemh(path, sent_steps);
+    while (lines < MAX_WORDS && !sent_steps[lines][8])
+      lines++;
+    if (lines != num_words)
+      fail($sformatf("%s holds %0d lines for %0d expected words", path, lines, num_words));
+
+    // Received decisions against the steps sent
+    for (int w = 0; w < lines && w < num_words; w++) begin
+      if (sent_steps[w][7:0] == 8'd8)
+        continue;
+      if (sent_steps[w][7:0] > 8'd8)
+        fail($sformatf("%s line %0d holds %0d, not a step", path, w + 1, sent_steps[w][7:0]));
+      else if (expected[w][47:46] != KIND_SYMBOL)
+        fail($sformatf("%s line %0d gives a step for a sync word", path, w + 1));
+      else if (w >= log_count || log_words[w][47:46] != KIND_SYMBOL)
+        fail($sformatf("d8psk_edge: no symbol word received as word %0d", w));
+      else begin
+        decided++;
+        if (log_words[w][35:33] != sent_steps[w][2:0])
+          wrong++;
+      end
+    end
+    $display("  %0d decisions compared with the steps sent, %0d differ", decided, wrong);
+    $display("FIGURE d8psk_edge_wrong %0d", wrong);
+    if (decided == 0)
+      fail("d8psk_edge: no decision compared with a step sent");
   endtask
 
   task automatic run_errors();
