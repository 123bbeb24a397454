--- a/tb/ncd_tb.sv
+++ b/tb/ncd_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] ADDR_LAYERS = 16'h0007;
   localparam logic [15:0] ADDR_GATHER_SHIFT = 16'h0008;
   localparam logic [15:0] ADDR_LATENT_ADDR = 16'h0009;
+  localparam logic [15:0] ADDR_CLIPPED = 16'h000A;
   localparam logic [15:0] ADDR_STAGE_SCALE = 16'h0010;
   localparam logic [15:0] ADDR_CONTEXT = 16'h0020;
   localparam logic [15:0] ADDR_LAYER = 16'h0100;
@@ -242,6 +243,7 @@
     run_written = 1'b0;
     for (int i = 0; i < 1024; i++)
       shadow[i] = reset_value(16'(i));
+    clip_sync(16'h0000);
   endtask
 
   // frame source
@@ -429,6 +431,18 @@
     return n;
   endfunction
 
+  // CLIPPED_SAMPLES (release 1.4): samples on an end of the int16 range, which sat16 gives to every clipped
+  // sample (and to a sample exactly on the end before it, which does not count)
+  function automatic int rails_in_word(input logic [63:0] word);
+    int n = 0;
+    for (int k = 0; k < 4; k++)
+      if (word[16 * k +: 16] == 16'h7FFF || word[16 * k +: 16] == 16'h8000)
+        n++;
+    return n;
+  endfunction
+
+  longint clip_rails = 0;
+
   task automatic packet_done();
       int tid = int'(sink_tid);
     bit handled = 1'b0;
@@ -444,6 +458,8 @@
           void'(sb_queue[tid].pop_front());
           received_by_tid[tid]++;
           packets_received++;
+          for (int i = 0; i < PACKET_WORDS; i++)
+            clip_rails += rails_in_word(sink_words[i]);
           if (measure_on)
             for (int i = 0; i < PACKET_WORDS; i++) begin
               measure_cycle.push_back(sink_cycles[i]);
@@ -871,7 +887,7 @@
   function automatic logic [15:0] field_mask(input logic [15:0] address);
     if (address == ADDR_CONTROL)
       return 16'h0001;
-    if (address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE)
+    if ((address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE) || address == ADDR_CLIPPED)
       return 16'hFFFF;
     if (address == ADDR_LAYERS)
       return 16'h001F;
@@ -944,6 +960,20 @@
   int repeat_packet [8];
   int repeat_count = 0;
 
+  int clip_model [MAX_PACKETS];
+  int case_rails = 0;
+  int case_clip_counts = 0;
+
+  // the cases beside the bench's own source: tests/cases of the tree that holds tb/ (the patched copy of a
+  // functional ECO holds cases that the frozen tests/cases does not)
+  function automatic string cases_folder();
+    string file = `__FILE__;
+    for (int i = file.len() - 12; i >= 0; i--)
+      if (file.substr(i, i + 11) == "tb/ncd_tb.sv")
+        return {file.substr(0, i - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name);
       string path;
     int fields;
@@ -952,13 +982,13 @@
       cmd_mem[i] = '1;
     for (int i = 0; i < PCM_FIELDS; i++)
       pcm_mem[i] = '1;
-    path = {"tests/cases/", name, ".cmd"};
+    path = {cases_folder(), name, ".cmd"};
     $readmemh(path, cmd_mem);
-    path = {"tests/cases/", name, ".pcm"};
+    path = {cases_folder(), name, ".pcm"};
     $readmemh(path, pcm_mem);
 
     cmd_count = 0;
-    while (4 * cmd_count < CMD_FIELDS && cmd_mem[4 * cmd_count] >= 64'd1 && cmd_mem[4 * cmd_count] <= 64'd5)
+    while (4 * cmd_count < CMD_FIELDS && cmd_mem[4 * cmd_count] >= 64'd1 && cmd_mem[4 * cmd_count] <= 64'd8)
       cmd_count++;
     if (cmd_count == 0) begin
       $display("ERROR: case %s has no commands", name);
@@ -1026,6 +1056,30 @@
           end
         end
     end
+    // clipped samples of each packet by the model (command 6), and the samples on an end in the whole case
+    case_rails = 0;
+    case_clip_counts = 0;
+    for (int p = 0; p < MAX_PACKETS; p++)
+      clip_model[p] = -1;
+    for (int w = 0; w < words; w++)
+      case_rails += rails_in_word(expected_data[w]);
+    for (int i = 0; i < cmd_count; i++)
+      if (cmd_mem[4 * i] == 64'd6) begin
+        int p = int'(cmd_mem[4 * i + 1]);
+        int rails = 0;
+        if (p >= packet_count) begin
+          $display("ERROR: case %s counts clipped samples of packet %0d of %0d", name, p, packet_count);
+          $display("BENCH FAIL: case file");
+          $finish;
+        end
+        for (int w = 0; w < PACKET_WORDS; w++)
+          rails += rails_in_word(expected_data[p * PACKET_WORDS + w]);
+        clip_model[p] = int'(cmd_mem[4 * i + 2]);
+        case_clip_counts++;
+        if (clip_model[p] > rails)
+          fail($sformatf("case %s: packet %0d has %0d clipped samples by the model but %0d samples on an end", name,
+                         p, clip_model[p], rails));
+      end
     $display("case %s: %0d commands, %0d packets, configuration in the first %0d, %0d repeatable frames",
              name, cmd_count, packet_count, config_end, repeat_count);
   endtask
@@ -1089,6 +1143,8 @@
               if (expect_error == 0 && address + k < 1024)
                 shadow[address + k] = ring_data[k];
             ring_write(address, length, expect_error);
+            if (address <= ADDR_CLIPPED && ADDR_CLIPPED < address + length)
+              clip_sync(16'h0000);
             if (address <= ADDR_CONTROL && ADDR_CONTROL < address + length) begin
               run_written = shadow[1][0];
               if (run_written && decode_start_cycle < 0) begin
@@ -1120,6 +1176,15 @@
           end
           i++;
         end
+        64'd6: i++;
+        64'd7: begin
+          clip_stream_check(int'(a), int'(b));
+          i++;
+        end
+        64'd8: begin
+          clip_check(int'(a), int'(b), int'(c));
+          i++;
+        end
         default: begin
           fail($sformatf("case command %0d has op %0d", i, op));
           i++;
@@ -1176,6 +1241,7 @@
     expect_case();
     run_commands(0, cmd_count, 1'b0);
     finish_case();
+    clip_none_check();
   endtask
 
   // refused writes while decoding runs
@@ -1257,7 +1323,7 @@
           expected = ID_VALUE;
         else if (write_only(address))
           expected = 16'h0000;
-        else if (address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE && !after_reset)
+        else if (((address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE) || address == ADDR_CLIPPED) && !after_reset)
           expected = 16'h0000;
         else if (!after_reset)
           expected = shadow[address[9:0]] & field_mask(address);
@@ -1346,12 +1412,12 @@
   endtask
 
   task automatic test_registers();
-      logic [15:0] unmapped [12] = '{16'h000A, 16'h000F, 16'h0016, 16'h001F, 16'h0040, 16'h00FF, 16'h0221,
+      logic [15:0] unmapped [12] = '{16'h000B, 16'h000F, 16'h0016, 16'h001F, 16'h0040, 16'h00FF, 16'h0221,
                                    16'h023F, 16'h0251, 16'h0300, 16'h8000, 16'hFFFF};
     reset_all();
 
     note("reset values");
-    check_block(16'h0000, 10, 1'b1);
+    check_block(16'h0000, 11, 1'b1);
     check_block(ADDR_STAGE_SCALE, 6, 1'b1);
     check_block(ADDR_CONTEXT, 32, 1'b1);
     check_block(ADDR_LAYER, 256, 1'b1);
@@ -1370,7 +1436,8 @@
     for (int k = 0; k < 3; k++)
       ring_data[k] = 16'(random_below(65535) + 1);
     ring_write(ADDR_FRAME_ERRORS, 3, 0);
-    check_block(16'h0003, 7, 1'b0);
+    ring_write1(ADDR_CLIPPED, 16'(random_below(65535) + 1), 0);
+    check_block(16'h0003, 8, 1'b0);
     check_block(ADDR_STAGE_SCALE, 6, 1'b0);
     check_block(ADDR_CONTEXT, 32, 1'b0);
     check_block(ADDR_LAYER, 256, 1'b0);
@@ -1422,6 +1489,9 @@
     ring_write(ADDR_OVERRUNS, 4, 1);
     ring_write1(ADDR_STATUS, 16'h0004, 0);
     read_check(ADDR_STATUS, 16'h0001, 16'h0007);
+    ring_write1(ADDR_CLIPPED, 16'h8001, 0);
+    read_check(ADDR_STATUS, 16'h0001, 16'h0007);
+    read_check(ADDR_CLIPPED, 16'h0000, 16'hFFFF);
     for (int i = 0; i < 33; i++)
       ring_data[i] = (i == 32) ? 16'h0000 : ~shadow[ADDR_WEIGHT_STAGE + i];
     ring_write(ADDR_WEIGHT_STAGE, 33, 1);
@@ -1918,6 +1988,377 @@
     wait_all_expected(1000000);
   endtask
 
+  // CLIPPED_SAMPLES (release 1.4)
+  //
+  // The case clip (model/make_cases.py) decodes frames of the clip network at two gains of its PCM layer. After
+  // each frame it reads the count against the model (command 2) and against the PCM stream (command 7: the count
+  // grew by the samples on an end in the packets received since, less those that the model has exactly on the end
+  // before sat16). Command 8 calls for the bench's own checks below, on a packet that is the first frame of a fresh
+  // call under the layer table in force, so that any fresh call repeats it; command 6 gives the model's count of
+  // each packet. A check leaves the count, FRAMES_DONE and the calls' state as it likes: the case clears the count
+  // after it.
+  //
+  // What the ports can't tell apart: when a request meets an increment, the spec's outcome (write wins, read gets
+  // the value before) and the other order (write then increment, read after it) differ only by one core cycle of
+  // the request's own latency, which no port shows. The checks catch what does show: a write that loses to an
+  // increment (the old count survives it), an increment lost or counted twice around a write or read, reads that
+  // are no count of whole words, counts that depend on m_axis, and a reset frame adding after the reset.
+  // They take a cycle's samples to be one PCM word's (the four drain chains' outputs 4j to 4j+3).
+
+  localparam int CHECK_MEET = 1;
+  localparam int CHECK_PCM_RESET = 2;
+  localparam int CHECK_CORE_RESET = 3;
+  localparam int CHECK_WRAP = 4;
+
+  int clip_enabled = 0;
+  bit clip_synced = 1'b0;
+  logic [15:0] clip_base = '0;
+  longint clip_rails_base = 0;
+  int clip_counts [PACKET_WORDS];
+  int clip_suffix [PACKET_WORDS + 1];
+
+  task automatic clip_sync(input logic [15:0] value);
+    clip_synced = 1'b1;
+    clip_base = value;
+    clip_rails_base = clip_rails;
+  endtask
+
+  task automatic clip_read(output logic [15:0] value);
+    ring_read(ADDR_CLIPPED, 1);
+    if (ring_error)
+      fail("read of CLIPPED_SAMPLES answered with error");
+    value = ring_data[0];
+  endtask
+
+  // command 7: the count against the stream of the packets received since the last such read or clear
+  task automatic clip_stream_check(input int packet, input int exact);
+    logic [15:0] value;
+    logic [15:0] expected;
+    clip_read(value);
+    expected = clip_base + 16'(clip_rails - clip_rails_base) - 16'(exact);
+    if (!clip_synced)
+      fail("case: CLIPPED_SAMPLES checked against the stream with no known start");
+    else if (value != expected)
+      fail($sformatf("CLIPPED_SAMPLES reads %0d after packet %0d: %0d before it, %0d samples on an end in its stream, %0d of them exact by the model",
+                     value, packet, clip_base, clip_rails - clip_rails_base, exact));
+    clip_sync(value);
+  endtask
+
+  function automatic int clip_repeat(input int packet);
+    for (int i = 0; i < repeat_count; i++)
+      if (repeat_packet[i] == packet)
+        return i;
+    return -1;
+  endfunction
+
+  // packets that the case still expects when a check starts, and the wait for the check's own
+  int clip_case_queued = 0;
+
+  task automatic clip_wait(input int outstanding);
+    longint deadline = core_cycle + 200000;
+    while (queued_packets() > clip_case_queued + outstanding && core_cycle < deadline)
+      @(posedge core_clk);
+    if (queued_packets() > clip_case_queued + outstanding)
+      fail($sformatf("%0d packets of the check missing", queued_packets() - clip_case_queued));
+  endtask
+
+  // a call with no packet expected of the case
+  task automatic clip_open(output int call);
+    do begin
+      call = next_call;
+      next_call = (next_call + 7) % 64;
+    end while (sb_queue[call].size() != 0);
+    ring_write1(ADDR_CALL_OPEN, 16'(call), 0);
+  endtask
+
+  task automatic clip_beat(input int which, input int call);
+    logic [63:0] beat = repeat_beat[which];
+    sb_queue[call].push_back(repeat_packet[which]);
+    beat[55:48] = 8'(call);
+    frame_beat(beat, 1'b1, 0, 1'b0, 1'b0);
+  endtask
+
+  // clipped samples of each word of a packet and the sums from each word to the end
+  task automatic clip_words(input int packet);
+    clip_suffix[PACKET_WORDS] = 0;
+    for (int w = PACKET_WORDS - 1; w >= 0; w--) begin
+      clip_counts[w] = rails_in_word(expected_data[packet * PACKET_WORDS + w]);
+      clip_suffix[w] = clip_suffix[w + 1] + clip_counts[w];
+    end
+  endtask
+
+  function automatic bit clip_is_suffix(input int value);
+    for (int j = 0; j <= PACKET_WORDS; j++)
+      if (clip_suffix[j] == value)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int clip_suffix_word(input int value);
+    for (int j = 0; j <= PACKET_WORDS; j++)
+      if (clip_suffix[j] == value)
+        return j;
+    return -1;
+  endfunction
+
+  // one frame of the packet with a write of the count d core cycles after its beat, then reads until its packet
+  // is in: the final count f must be a sum of whole words from some word to the end (what was counted after the
+  // write), no more than the frame's count, and each read v taken after the write must leave f - v such a sum
+  int meet_reads = 0;
+  int meet_reads_inside = 0;
+
+  task automatic meet_trial(input int which, input int d, output int f);
+    real ratio = 5.0 / core_period_ns;
+    int q = int'($ceil(d / ratio));
+    int k = int'(q * ratio - d + 0.5);
+    int call;
+    int values [$];
+    logic [15:0] value;
+    clip_open(call);
+    @(negedge ring_clk);
+    fork
+      begin
+        repeat (q) @(negedge ring_clk);
+        ring_write1(ADDR_CLIPPED, 16'(random_below(65536)), 0);
+        while (sb_queue[call].size() != 0 && values.size() < 40) begin
+          clip_read(value);
+          if (sb_queue[call].size() != 0)
+            values.push_back(int'(value));
+        end
+      end
+      begin
+        repeat (k) @(negedge core_clk);
+        clip_beat(which, call);
+      end
+    join
+    clip_wait(0);
+    clip_read(value);
+    f = int'(value);
+    if (!clip_is_suffix(f))
+      fail($sformatf("write of CLIPPED_SAMPLES %0d core cycles after the beat of a frame of %0d clipped samples left %0d, no sum of whole words from one word to the end",
+                     d, clip_suffix[0], f));
+    for (int i = 0; i < values.size(); i++) begin
+      meet_reads++;
+      if (i > 0 && values[i] < values[i - 1])
+        fail($sformatf("CLIPPED_SAMPLES read %0d after %0d during one frame", values[i], values[i - 1]));
+      if (!clip_is_suffix(f - values[i]))
+        fail($sformatf("CLIPPED_SAMPLES read %0d during a frame that ended at %0d: the words counted in between are no whole words",
+                       values[i], f));
+      else if (values[i] != 0 && values[i] != f && clip_suffix_word(f - values[i]) % (PACKET_WORDS / 16) != 0)
+        meet_reads_inside++;
+    end
+  endtask
+
+  task automatic clip_meet(input int which, input int packet, input int words);
+    int first = words & 255;
+    int last = words >> 8;
+    int low = 0;
+    int high = 800;
+    int f_low;
+    int f_high;
+    int f;
+    int trials = 0;
+    int met [5];
+    clip_words(packet);
+    if (clip_suffix[0] != clip_model[packet]) begin
+      fail($sformatf("case: packet %0d for the meet check has samples exactly on an end", packet));
+      return;
+    end
+    if (last < first || last >= PACKET_WORDS - 1 || clip_suffix[last + 1] == 0) begin
+      fail($sformatf("case: words %0d to %0d of packet %0d for the meet check", first, last, packet));
+      return;
+    end
+    note($sformatf("write of CLIPPED_SAMPLES swept over words %0d to %0d of a frame (sums from them to the end %0d to %0d)",
+                   first, last, clip_suffix[first], clip_suffix[last + 1]));
+    // the last delay at which the write still comes before word 'first', by halving
+    meet_trial(which, low, f_low);
+    if (f_low != clip_suffix[0])
+      fail($sformatf("write of CLIPPED_SAMPLES as a frame of %0d clipped samples starts left %0d", clip_suffix[0], f_low));
+    meet_trial(which, high, f_high);
+    while (f_high >= clip_suffix[first] && high < 6400) begin
+      low = high;
+      f_low = f_high;
+      high = 2 * high;
+      meet_trial(which, high, f_high);
+    end
+    if (f_low < clip_suffix[first] || f_high >= clip_suffix[first]) begin
+      fail($sformatf("write of CLIPPED_SAMPLES at delays %0d and %0d left %0d and %0d, which do not bracket word %0d",
+                     low, high, f_low, f_high, first));
+      return;
+    end
+    while (high - low > 1 && trials < 16) begin
+      int d = (low + high) / 2;
+      meet_trial(which, d, f);
+      trials++;
+      if (f >= clip_suffix[first]) begin
+        low = d;
+        f_low = f;
+      end else begin
+        high = d;
+        f_high = f;
+      end
+    end
+    // then one core cycle at a time from just before word 'first' to just after word 'last', and once more
+    // where a count was not met (the frame's timing after its beat varies by a cycle or two)
+    for (int i = 0; i < 5; i++)
+      met[i] = 0;
+    for (int pass = 0; pass < 2 && (met[1] == 0 || met[2] == 0 || met[3] == 0 || met[4] == 0); pass++)
+      for (int d = high - 1 - pass; d <= high + last - first + 1 + pass; d++) begin
+        int word;
+        meet_trial(which, d, f);
+        word = clip_suffix_word(f);
+        // the sum after word w of the run shows a write at word w or in the cycles after it
+        if (word > first && word <= last + 1 && clip_counts[word - 1] != 0)
+          met[clip_counts[word - 1]]++;
+      end
+    $display("CLIPPED_SAMPLES write met (or followed) words of 1, 2, 3 and 4 clipped samples %0d, %0d, %0d and %0d times; %0d reads during frames, %0d inside a step",
+             met[1], met[2], met[3], met[4], meet_reads, meet_reads_inside);
+    if (met[1] == 0 || met[2] == 0 || met[3] == 0 || met[4] == 0)
+      fail("the write sweep did not reach a word of each of 1 to 4 clipped samples");
+  endtask
+
+  // a frame's count while the sink holds its packet, and after PCM reset discards its rest
+  task automatic clip_pcm_reset(input int which, input int packet);
+    int word = random_range(20, 100);
+    int at_least = 0;
+    int call;
+    logic [15:0] value;
+    clip_words(packet);
+    ring_write1(ADDR_CLIPPED, 16'(random_below(65536)), 0);
+    clip_open(call);
+    clip_beat(which, call);
+    wait (sink_count == word);
+    ready_hold = 1'b1;
+    repeat (1500) @(posedge core_clk);
+    for (int w = 0; w <= word; w++)
+      at_least += clip_counts[w];
+    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== expected_data[packet * PACKET_WORDS + word])
+      fail($sformatf("m_axis does not hold word %0d while the sink stalls", word));
+    clip_read(value);
+    note($sformatf("CLIPPED_SAMPLES %0d while the sink holds word %0d (%0d clipped up to it, %0d in the frame)", value,
+                   word, at_least, clip_model[packet]));
+    if (value < at_least || value > clip_model[packet])
+      fail($sformatf("CLIPPED_SAMPLES reads %0d while the sink holds word %0d, expected %0d to %0d", value, word, at_least,
+                     clip_model[packet]));
+    mark_outstanding(OPTIONAL);
+    pcm_rst_n = 1'b0;
+    #(RESET_NS + random_below(100));
+    @(negedge pcm_clk);
+    pcm_rst_n = 1'b1;
+    ready_hold = 1'b0;
+    wait_quiet();
+    purge_optional();
+    clip_read(value);
+    if (value != 16'(clip_model[packet]))
+      fail($sformatf("CLIPPED_SAMPLES reads %0d after PCM reset discarded the frame's packet, expected %0d", value,
+                     clip_model[packet]));
+  endtask
+
+  // core reset in mid-frame clears the count, and the cut frame adds nothing after it
+  task automatic clip_core_reset(input int which, input int packet);
+    int word = random_range(5, 40);
+    int call;
+    logic [15:0] value;
+    clip_read(value);
+    if (value == 16'h0000)
+      fail("case: CLIPPED_SAMPLES is 0 before the core reset check");
+    clip_open(call);
+    clip_beat(which, call);
+    wait (sink_count == word);
+    #(random_below(700) / 1000.0);
+    mark_outstanding(OPTIONAL | PADDED);
+    core_flush_window = 1'b1;
+    core_flush_deadline = pcm_cycle + 12;
+    core_rst_n = 1'b0;
+    note($sformatf("core reset at word %0d of a frame with CLIPPED_SAMPLES at %0d", word, value));
+    #(RESET_NS + random_below(150));
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    run_written = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    clip_read(value);
+    if (value != 16'h0000)
+      fail($sformatf("CLIPPED_SAMPLES reads %0d after core reset", value));
+    repeat (2000) @(posedge core_clk);
+    clip_read(value);
+    if (value != 16'h0000)
+      fail($sformatf("CLIPPED_SAMPLES reads %0d 2000 cycles after core reset cut a frame", value));
+    wait_quiet();
+    purge_optional();
+    core_flush_window = 1'b0;
+    if (sink_count != 0)
+      fail("partial packet left after core reset");
+    // registers that core reset clears and the case wrote: LAYERS to LATENT_ADDR and the context table
+    for (int i = 0; i < 3; i++)
+      ring_data[i] = shadow[ADDR_LAYERS + i];
+    ring_write(ADDR_LAYERS, 3, 0);
+    for (int i = 0; i < 32; i++)
+      ring_data[i] = shadow[ADDR_CONTEXT + i];
+    ring_write(ADDR_CONTEXT, 32, 0);
+    ring_write1(ADDR_CONTROL, 16'h0001, 0);
+    run_written = 1'b1;
+  endtask
+
+  // the count wraps at 16 bits: enough frames of the packet to pass 65535, read just before and after
+  task automatic clip_wrap(input int which, input int packet);
+    int count = clip_model[packet];
+    int frames = 65536 / count + 1;
+    int call;
+    logic [15:0] value;
+    if (count < 400) begin
+      fail($sformatf("case: packet %0d has %0d clipped samples, too few for the wrap check", packet, count));
+      return;
+    end
+    ring_write1(ADDR_CLIPPED, 16'(random_below(65536)), 0);
+    for (int n = 1; n <= frames; n++) begin
+      while (queued_packets() >= clip_case_queued + 2)
+        @(posedge core_clk);
+      clip_open(call);
+      clip_beat(which, call);
+      if (n >= frames - 1) begin
+        clip_wait(0);
+        clip_read(value);
+        if (value != 16'(n * count))
+          fail($sformatf("CLIPPED_SAMPLES reads %0d after %0d frames of %0d clipped samples, expected %0d", value, n,
+                         count, (n * count) % 65536));
+      end
+    end
+    note($sformatf("CLIPPED_SAMPLES wrapped after %0d frames of %0d clipped samples", frames, count));
+  endtask
+
+  // command 8
+  task automatic clip_check(input int kind, input int packet, input int words);
+    int received = packets_received;
+    int dropped = packets_dropped;
+    int which = clip_repeat(packet);
+    clip_synced = 1'b0;
+    clip_case_queued = queued_packets();
+    if (which < 0 || clip_model[packet] < 0) begin
+      fail($sformatf("case: check %0d on packet %0d, which is no repeatable frame or has no count", kind, packet));
+      return;
+    end
+    if (!clip_enabled[kind])
+      return;
+    case (kind)
+      CHECK_MEET: clip_meet(which, packet, words);
+      CHECK_PCM_RESET: clip_pcm_reset(which, packet);
+      CHECK_CORE_RESET: clip_core_reset(which, packet);
+      CHECK_WRAP: clip_wrap(which, packet);
+      default: fail($sformatf("case: unknown check %0d", kind));
+    endcase
+    clip_wait(0);
+    packets_received = received;
+    packets_dropped = dropped;
+  endtask
+
+  // a case with no sample on an end: CLIPPED_SAMPLES stays 0 however often ACT and GRU layers saturate int8
+  task automatic clip_none_check();
+    if (case_clip_counts == 0 && case_rails == 0) begin
+      note("no PCM sample of the case on an end: CLIPPED_SAMPLES must read 0");
+      read_check(ADDR_CLIPPED, 16'h0000, 16'hFFFF);
+    end
+  endtask
+
   // workload
 
   task automatic report_throughput();
@@ -2115,6 +2556,10 @@
           frame_time_check();
       end else begin
         run_case(test_name);
+        if (test_name == "errors") begin
+          clip_enabled = (1 << CHECK_MEET) | (1 << CHECK_PCM_RESET) | (1 << CHECK_CORE_RESET) | (1 << CHECK_WRAP);
+          run_case("clip");
+        end
       end
       finish_run();
     end
@@ -2191,3 +2636,4 @@
   end
 
 endmodule
+
