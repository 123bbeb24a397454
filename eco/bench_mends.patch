--- a/tb/ncd_tb.sv
+++ b/tb/ncd_tb.sv
@@ -1707,6 +1707,78 @@
       fail($sformatf("%0d ring resets applied, expected 3", ring_resets_done));
     $display("ring requests in the first cycle after ring reset: %0d answered, %0d dropped whole",
              ring_first_cycle_answers, ring_first_cycle_silent);
+    ring_reset_gather();
+  endtask
+
+  // ring reset swept over the gather of a 23-word read: the cut read gets no response, or a whole one that left
+  // before the reset, and three later reads of 8 words each get a correct one
+  localparam int CUT_WORDS = 23;
+  localparam int LATER_WORDS = 8;
+
+  task automatic ring_reset_gather();
+    int latency;
+    int polls = 0;
+    ring_write1(ADDR_CONTROL, 16'h0000, 0);
+    run_written = 1'b0;
+    do begin
+      ring_read(ADDR_STATUS, 1);
+      polls++;
+    end while (ring_data[0][1:0] != 2'b00 && polls < 20);
+    fill_block(ADDR_LAYER, 63);
+    ring_read(ADDR_LAYER + 16'd1, CUT_WORDS);
+    latency = int'(ring_cycle - ring_sent_cycle);
+    note($sformatf("ring reset swept over a %0d-word read, answered %0d ring cycles after its address word",
+                   CUT_WORDS, latency));
+    for (int delay = 1; delay <= latency - CUT_WORDS + 2; delay++)
+      cut_read(delay);
+  endtask
+
+  task automatic cut_read(input int delay);
+    logic [15:0] words [$];
+    longint start;
+    @(negedge ring_clk);
+    ring_in_data = {2'b10, NODE, 1'b0, 3'b000, 6'(CUT_WORDS)};
+    ring_in_valid = 1'b1;
+    ring_in_start = 1'b1;
+    @(negedge ring_clk);
+    ring_in_data = ADDR_LAYER + 16'd1;
+    ring_in_start = 1'b0;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    repeat (delay - 1) @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    wait (ring_rst_n);
+    @(negedge ring_clk);
+    if (rx_pending() != 0) begin
+      bit whole;
+      rx_pop(words, start);
+      whole = words.size() == CUT_WORDS + 2 && words[0][15:10] == {2'b11, NODE} && words[0][8:0] == 9'(CUT_WORDS)
+              && words[1] == ADDR_LAYER + 16'd1;
+      for (int k = 0; whole && k < CUT_WORDS; k++)
+        if (words[k + 2] != (words[0][9] ? 16'h0000 : shadow[ADDR_LAYER + 1 + k]))
+          whole = 1'b0;
+      if (!whole)
+        fail($sformatf("read cut by ring reset %0d cycles after its address word answered %h, %0d words", delay,
+                       words[0], words.size()));
+    end
+    repeat (30) @(negedge ring_clk);
+    for (int n = 0; n < 3; n++) begin
+      ring_single(2'b10, ADDR_LAYER + 16'd1, LATER_WORDS, 1'b0);
+      if (!ring_answered) begin
+        fail($sformatf("no response to read %0d of %0d words after a ring reset %0d cycles into a %0d-word read",
+                       n, LATER_WORDS, delay, CUT_WORDS));
+        return;
+      end
+      if (ring_error)
+        fail($sformatf("read %0d after a ring reset %0d cycles into a read answered with error", n, delay));
+      for (int k = 0; k < LATER_WORDS; k++)
+        if (ring_data[k] != shadow[ADDR_LAYER + 1 + k]) begin
+          fail($sformatf("read %0d after a ring reset %0d cycles into a read: register %h reads %h, expected %h", n,
+                         delay, 16'(ADDR_LAYER + 1 + k), ring_data[k], shadow[ADDR_LAYER + 1 + k]));
+          break;
+        end
+    end
   endtask
 
   bit case_done = 1'b0;
@@ -2556,6 +2628,8 @@
           frame_time_check();
       end else begin
         run_case(test_name);
+        if (test_name == "fresh")
+          run_case("gru");
         if (test_name == "errors") begin
           clip_enabled = (1 << CHECK_MEET) | (1 << CHECK_PCM_RESET) | (1 << CHECK_CORE_RESET) | (1 << CHECK_WRAP);
           run_case("clip");
@@ -2565,6 +2639,19 @@
     end
   end
 
+  // one case by name, for builds of other parameters
+  initial begin
+    string name;
+    wait (test_go);
+    if (test_name == "case") begin
+      if (!$value$plusargs("case=%s", name))
+        fail("test case needs +case=NAME");
+      else
+        run_case(name);
+      finish_run();
+    end
+  end
+
   initial begin
     wait (test_go);
     if (test_name == "registers") begin
@@ -2622,8 +2709,8 @@
   end
 
   initial begin
-    string names [13] = '{"workload", "basic", "fresh", "errors", "backpressure", "deep", "registers", "core_reset",
-                          "ring_reset", "pcm_reset", "reset_min", "reset_sweep", "unused_layers"};
+    string names [14] = '{"workload", "basic", "fresh", "errors", "backpressure", "deep", "registers", "core_reset",
+                          "ring_reset", "pcm_reset", "reset_min", "reset_sweep", "unused_layers", "case"};
     bit known = 1'b0;
     wait (test_go);
     foreach (names[i])
