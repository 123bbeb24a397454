`timescale 1ns/1ps

module ncd_tb;

  localparam int PACKET_WORDS = 160;
  localparam int CMD_FIELDS = 1 << 18;
  localparam int PCM_FIELDS = 1 << 17;
  localparam int MAX_PACKETS = PCM_FIELDS / 4 / PACKET_WORDS;
  localparam logic [3:0] NODE = 4'd1;
  localparam int OPTIONAL = 1 << 20;
  localparam int PADDED = 1 << 21;
  localparam int RESET_NS = 100;
  localparam int WINDOW_CYCLES = 50000;
  localparam int WORKLOAD_CYCLES = 58000;
  localparam int DRAIN_CYCLES = 16;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0003;
  localparam logic [15:0] ADDR_OVERRUNS = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES_DONE = 16'h0005;
  localparam logic [15:0] ADDR_CALL_OPEN = 16'h0006;
  localparam logic [15:0] ADDR_LAYERS = 16'h0007;
  localparam logic [15:0] ADDR_GATHER_SHIFT = 16'h0008;
  localparam logic [15:0] ADDR_LATENT_ADDR = 16'h0009;
  localparam logic [15:0] ADDR_STAGE_SCALE = 16'h0010;
  localparam logic [15:0] ADDR_CONTEXT = 16'h0020;
  localparam logic [15:0] ADDR_LAYER = 16'h0100;
  localparam logic [15:0] ADDR_WEIGHT_STAGE = 16'h0200;
  localparam logic [15:0] ADDR_WEIGHT_COMMIT = 16'h0220;
  localparam logic [15:0] ADDR_CB_STAGE = 16'h0240;
  localparam logic [15:0] ADDR_CB_COMMIT = 16'h0250;
  localparam logic [15:0] ID_VALUE = 16'h4E43;

  // ports

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pcm_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pcm_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [5:0] m_axis_tid;
  logic m_axis_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_start;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  ncd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pcm_clk(pcm_clk),
    .pcm_rst_n(pcm_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "basic";
  int unsigned seed = 1;
  real core_period_ns = 0.689;
  real core_high_ns = 0.344;
  real core_low_ns = 0.345;
  real core_phase_ns = 0.0;
  real ring_phase_ns = 0.0;
  real pcm_phase_ns = 0.0;
  real watchdog_ns = 2000000.0;
  bit clocks_go = 1'b0;
  bit checks_on = 1'b0;
  int error_count = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint pcm_cycle = 0;
  int core_reset_count = 0;
  int ring_reset_count = 0;
  int pcm_reset_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
      if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (limit == 0)
      return 0;
    return int'(rng_state[47:16] % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // clocks

  initial begin
    wait (clocks_go);
    #(core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    wait (clocks_go);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    wait (clocks_go);
    #(pcm_phase_ns);
    forever begin
      pcm_clk = 1'b1;
      #1.0;
      pcm_clk = 1'b0;
      #1.0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  realtime core_reset_fell = 0.0;
  realtime pcm_reset_fell = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_reset_fell = $realtime;
  end

  always @(negedge ring_rst_n)
    ring_reset_count++;

  always @(negedge pcm_rst_n) begin
    pcm_reset_count++;
    pcm_reset_fell = $realtime;
  end

  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // reset helpers

  task automatic release_core_at_edge();
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring_at_edge();
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic release_pcm_at_edge();
      @(negedge pcm_clk);
    pcm_rst_n = 1'b1;
  endtask

  task automatic reset_all();
      core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pcm_rst_n = 1'b0;
    #(RESET_NS + 20 + random_below(40));
    fork
      release_core_at_edge();
      release_ring_at_edge();
      release_pcm_at_edge();
    join
    checks_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    clear_expectations();
    intake_malformed = 1'b0;
    run_written = 1'b0;
    for (int i = 0; i < 1024; i++)
      shadow[i] = reset_value(16'(i));
  endtask

  // frame source

  bit intake_malformed = 1'b0;
  int frames_sent [64];
  int beats_accepted = 0;
  bit abort_case = 1'b0;
  int core_out_of_reset = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_out_of_reset <= 0;
    else
      core_out_of_reset <= core_out_of_reset + 1;

  // ready and valid outputs come from registers, so they fall at the first rising edge inside a reset
  int core_edges_in_reset = 0;
  int pcm_edges_in_reset = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_edges_in_reset <= core_edges_in_reset + 1;
    else
      core_edges_in_reset <= 0;

  always @(posedge pcm_clk)
    if (!pcm_rst_n)
      pcm_edges_in_reset <= pcm_edges_in_reset + 1;
    else
      pcm_edges_in_reset <= 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      intake_malformed = 1'b0;
      if (checks_on && core_edges_in_reset >= 1 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b %0.3f ns after core_rst_n fell", s_axis_tready, $realtime - core_reset_fell));
    end else if (checks_on && $isunknown(s_axis_tready)) begin
      fail("unknown value on s_axis_tready");
    end else if (checks_on && core_out_of_reset >= 4 && s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b %0d core cycles after core reset", s_axis_tready, core_out_of_reset));
    end
  end

  task automatic note_beat(input logic [63:0] data, input bit last);
      if (intake_malformed) begin
      if (last)
        intake_malformed = 1'b0;
    end else if (!last) begin
      intake_malformed = 1'b1;
    end else if (data[55:48] < 8'd64) begin
      frames_sent[data[53:48]]++;
    end
  endtask

  task automatic frame_beat(input logic [63:0] data, input bit last, input int gap, input bit keep, input bit now);
    int waited = 0;
      for (int i = 0; i < gap; i++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
    end
    if (!now)
      @(negedge core_clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!(s_axis_tready === 1'b1 && core_rst_n)) begin
      if (abort_case) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      @(negedge core_clk);
      waited++;
    end
    if (now)
      note($sformatf("beat %h taken at rising edge %0d after core_rst_n release", data, waited + 1));
    note_beat(data, last);
    beats_accepted++;
    if (!keep) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
    end
  endtask

  // pcm sink and scoreboard

  int ready_mode = 0;
  bit ready_hold = 1'b0;
  int ready_phase_left = 0;
  int ready_phase_kind = 0;
  int sb_queue [64][$];
  int received_by_tid [64];
  int dropped_by_tid [64];
  int packets_received = 0;
  int packets_dropped = 0;
  int packets_padded = 0;
  logic [63:0] sink_words [256];
  longint sink_cycles [256];
  int sink_count = 0;
  logic [5:0] sink_tid = '0;
  longint last_word_pcm = 0;
  bit sink_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic [5:0] stalled_tid = '0;
  logic stalled_last = 1'b0;
  bit core_flush_window = 1'b0;
  longint core_flush_deadline = 0;
  bit measure_on = 1'b0;
  longint measure_cycle [$];
  longint measure_macs [$];

  logic [63:0] cmd_mem [CMD_FIELDS];
  logic [63:0] pcm_mem [PCM_FIELDS];
  int cmd_count = 0;
  int packet_count = 0;
  logic [63:0] expected_data [MAX_PACKETS * PACKET_WORDS];
  longint expected_macs [MAX_PACKETS * PACKET_WORDS];
  int expected_tid [MAX_PACKETS];

  // mode 3 stalls the sink once at every word count modulo 20, so that the FIFO fills while the read
  // pointer, its Gray code and the 5-word steps meet in every alignment
  int stall_residue = 0;
  int stall_word = -40;

  function automatic bit ready_value();
    if (ready_hold)
      return 1'b0;
    if (ready_mode == 3) begin
      if (ready_phase_left > 0) begin
        ready_phase_left--;
        return 1'b0;
      end
      if (stall_residue < 20 && sink_count % 20 == stall_residue
          && (sink_count >= stall_word + 21 || sink_count < stall_word)) begin
        stall_word = sink_count;
        stall_residue++;
        ready_phase_left = 300;
        return 1'b0;
      end
      return random_below(4) != 0;
    end
    case (ready_mode)
      0: return 1'b1;
      1: begin
        if (ready_phase_left == 0) begin
          ready_phase_kind = int'(random_below(4));
          case (ready_phase_kind)
            0: ready_phase_left = random_range(150, 1500);
            1: ready_phase_left = random_range(100, 800);
            2: ready_phase_left = random_range(50, 400);
            default: ready_phase_left = random_range(200, 900);
          endcase
        end
        ready_phase_left--;
        case (ready_phase_kind)
          0: return 1'b0;
          1: return random_below(2) == 0;
          2: return 1'b1;
          default: return random_below(8) == 0;
        endcase
      end
      default: return random_below(4) != 0;
    endcase
  endfunction

  function automatic int first_mismatch(input int packet);
    for (int i = 0; i < PACKET_WORDS; i++)
      if (sink_words[i] !== expected_data[packet * PACKET_WORDS + i])
        return i;
    return -1;
  endfunction

  function automatic bit zero_from(input int first);
    for (int i = first; i < PACKET_WORDS; i++)
      if (sink_words[i] !== 64'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int count_mismatches(input int packet);
    int n = 0;
    for (int i = 0; i < PACKET_WORDS; i++)
      if (sink_words[i] !== expected_data[packet * PACKET_WORDS + i])
        n++;
    return n;
  endfunction

  task automatic packet_done();
      int tid = int'(sink_tid);
    bit handled = 1'b0;
    while (!handled) begin
      if (sb_queue[tid].size() == 0) begin
        fail($sformatf("unexpected PCM packet with tid %0d (first word %h)", tid, sink_words[0]));
        handled = 1'b1;
      end else begin
        int entry = sb_queue[tid][0];
        int packet = entry & 32'hFFFFF;
        int bad = (sink_count == PACKET_WORDS) ? first_mismatch(packet) : 0;
        if (sink_count == PACKET_WORDS && bad < 0) begin
          void'(sb_queue[tid].pop_front());
          received_by_tid[tid]++;
          packets_received++;
          if (measure_on)
            for (int i = 0; i < PACKET_WORDS; i++) begin
              measure_cycle.push_back(sink_cycles[i]);
              measure_macs.push_back(expected_macs[packet * PACKET_WORDS + i]);
            end
          handled = 1'b1;
        end else if (sink_count == PACKET_WORDS && (entry & PADDED) != 0 && zero_from(bad)) begin
          void'(sb_queue[tid].pop_front());
          received_by_tid[tid]++;
          packets_received++;
          packets_padded++;
          note($sformatf("packet for tid %0d padded with zeros from word %0d after core reset", tid, bad));
          handled = 1'b1;
        end else if ((entry & OPTIONAL) != 0) begin
          void'(sb_queue[tid].pop_front());
          dropped_by_tid[tid]++;
          packets_dropped++;
          note($sformatf("expected packet %0d for tid %0d was dropped by a reset", packet, tid));
        end else begin
          if (sink_count == PACKET_WORDS)
            fail($sformatf("PCM packet %0d (tid %0d): word %0d expected %h got %h, %0d of 160 words differ",
                           packet, tid, bad, expected_data[packet * PACKET_WORDS + bad], sink_words[bad],
                           count_mismatches(packet)));
          void'(sb_queue[tid].pop_front());
          received_by_tid[tid]++;
          packets_received++;
          handled = 1'b1;
        end
      end
    end
  endtask

  task automatic take_word();
      if (sink_count == 0) begin
      sink_tid = m_axis_tid;
      if (core_flush_window && pcm_cycle > core_flush_deadline
          && (sb_queue[m_axis_tid].size() == 0 || (sb_queue[m_axis_tid][0] & OPTIONAL) != 0))
        fail($sformatf("PCM packet for tid %0d started after the core reset", m_axis_tid));
    end else if (m_axis_tid !== sink_tid) begin
      fail($sformatf("m_axis_tid changed from %0d to %0d at word %0d", sink_tid, m_axis_tid, sink_count));
    end
    if (sink_count < 256) begin
      sink_words[sink_count] = m_axis_tdata;
      sink_cycles[sink_count] = core_cycle;
    end
    sink_count++;
    last_word_pcm = pcm_cycle;
    if (m_axis_tlast === 1'b1) begin
      if (sink_count != PACKET_WORDS)
        fail($sformatf("tlast on word %0d of a packet for tid %0d", sink_count, sink_tid));
      packet_done();
      sink_count = 0;
    end else if (sink_count == PACKET_WORDS) begin
      fail($sformatf("word 160 of a packet for tid %0d without tlast", sink_tid));
    end else if (sink_count >= 256) begin
      packet_done();
      sink_count = 0;
    end
  endtask

  always @(negedge pcm_clk) begin
    bit ready;
    pcm_cycle++;
    if (!pcm_rst_n) begin
      if (checks_on && pcm_edges_in_reset >= 1 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b %0.3f ns after pcm_rst_n fell", m_axis_tvalid, $realtime - pcm_reset_fell));
      if (sink_count != 0)
        note($sformatf("partial packet of %0d words for tid %0d cut by PCM reset", sink_count, sink_tid));
      sink_count = 0;
      sink_stalled = 1'b0;
      m_axis_tready = ready_value();
    end else begin
      if (checks_on && $isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tid}))
        fail("unknown value on m_axis control outputs");
      if (sink_stalled) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before tready");
        else if (m_axis_tdata !== stalled_data || m_axis_tid !== stalled_tid || m_axis_tlast !== stalled_last)
          fail("m_axis data changed while stalled");
      end
      ready = ready_value();
      m_axis_tready = ready;
      if (m_axis_tvalid === 1'b1 && ready)
        take_word();
      sink_stalled = (m_axis_tvalid === 1'b1) && !ready;
      stalled_data = m_axis_tdata;
      stalled_tid = m_axis_tid;
      stalled_last = m_axis_tlast;
    end
  end

  task automatic clear_expectations();
      for (int c = 0; c < 64; c++) begin
      sb_queue[c].delete();
      received_by_tid[c] = 0;
      dropped_by_tid[c] = 0;
      frames_sent[c] = 0;
    end
    packets_received = 0;
    packets_dropped = 0;
  endtask

  task automatic expect_case();
      clear_expectations();
    for (int p = 0; p < packet_count; p++)
      sb_queue[expected_tid[p]].push_back(p);
  endtask

  function automatic int queued_packets();
    int n = 0;
    for (int c = 0; c < 64; c++)
      n += sb_queue[c].size();
    return n;
  endfunction

  // a reset may drop every packet of a frame already sent and not yet seen
  task automatic mark_outstanding(input int flags);
      for (int c = 0; c < 64; c++) begin
      int outstanding = frames_sent[c] - received_by_tid[c] - dropped_by_tid[c];
      for (int k = 0; k < sb_queue[c].size() && k < outstanding; k++)
        sb_queue[c][k] = sb_queue[c][k] | flags;
    end
  endtask

  task automatic purge_optional();
      for (int c = 0; c < 64; c++) begin
      while (sb_queue[c].size() != 0 && (sb_queue[c][0] & OPTIONAL) != 0) begin
        note($sformatf("expected packet %0d for tid %0d never arrived after the reset", sb_queue[c][0] & 32'hFFFFF, c));
        void'(sb_queue[c].pop_front());
        dropped_by_tid[c]++;
        packets_dropped++;
      end
      for (int k = 0; k < sb_queue[c].size(); k++)
        if ((sb_queue[c][k] & OPTIONAL) != 0)
          fail($sformatf("packet for tid %0d lost before a later one", c));
    end
  endtask

  // ring monitor

  logic [15:0] rx_words [$];
  int rx_lengths [$];
  longint rx_start_cycle [$];
  logic [15:0] rx_current [$];
  bit rx_active = 1'b0;
  longint rx_current_start = 0;
  int ring_reset_edges = 0;
  int ring_truncated = 0;

  task automatic rx_close();
      foreach (rx_current[i])
      rx_words.push_back(rx_current[i]);
    rx_lengths.push_back(rx_current.size());
    rx_start_cycle.push_back(rx_current_start);
    rx_current.delete();
    rx_active = 1'b0;
  endtask

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (rx_active) begin
        ring_truncated++;
        rx_current.delete();
        rx_active = 1'b0;
      end
      if (checks_on && ring_reset_edges > 2 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low in ring reset");
    end else begin
      ring_reset_edges = 0;
      if (checks_on && $isunknown({ring_out_valid, ring_out_start}))
        fail("unknown value on ring_out control outputs");
      if (ring_out_valid === 1'b1) begin
        if (ring_out_start === 1'b1) begin
          if (rx_active)
            rx_close();
          rx_current.push_back(ring_out_data);
          rx_current_start = ring_cycle;
          rx_active = 1'b1;
        end else if (rx_active) begin
          rx_current.push_back(ring_out_data);
        end else begin
          fail($sformatf("ring_out word %h without a start word", ring_out_data));
        end
      end else if (rx_active) begin
        rx_close();
      end
    end
  end

  function automatic int rx_pending();
    return rx_lengths.size();
  endfunction

  task automatic rx_pop(output logic [15:0] words [$], output longint start);
      int n = rx_lengths.pop_front();
    start = rx_start_cycle.pop_front();
    words.delete();
    for (int i = 0; i < n; i++)
      words.push_back(rx_words.pop_front());
  endtask

  // ring master

  logic [15:0] ring_tx [$];
  logic [15:0] ring_data [64];
  logic [15:0] ring_response [$];
  bit ring_error = 1'b0;
  bit ring_answered = 1'b0;
  bit ring_core_hit = 1'b0;
  longint ring_sent_cycle = 0;
  longint ring_sent_core = 0;
  int ring_timeout = 1500;
  int ring_reset_plan = 0;
  int ring_reset_word = -1;
  int ring_first_cycle_answers = 0;
  int ring_first_cycle_silent = 0;

  task automatic ring_transmit(input bit now);
      int resets = ring_reset_count;
    for (int i = 0; i < ring_tx.size(); i++) begin
      if (!(now && i == 0))
        @(negedge ring_clk);
      if (ring_reset_count != resets || !ring_rst_n)
        break;
      if (ring_reset_plan == 1 && i == ring_reset_word) begin
        ring_reset_plan = 0;
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        #(random_below(2000) / 1000.0);
        ring_rst_n = 1'b0;
        break;
      end
      ring_in_data = ring_tx[i];
      ring_in_valid = 1'b1;
      ring_in_start = (i == 0);
    end
    if (ring_rst_n)
      @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    ring_sent_cycle = ring_cycle;
    ring_sent_core = core_cycle;
  endtask

  // one message out and its response back
  task automatic ring_exchange(input logic [1:0] op, input logic [15:0] address, input int length, input bit now);
      int ring_resets = ring_reset_count;
    int core_resets = core_reset_count;
    bit core_low = !core_rst_n;
    int waited = 0;
    longint start;
    if (rx_pending() != 0) begin
      logic [15:0] stray [$];
      rx_pop(stray, start);
      fail($sformatf("unexpected ring message %h %h (%0d words)", stray[0], stray.size() > 1 ? stray[1] : 16'h0, stray.size()));
      while (rx_pending() != 0)
        rx_pop(stray, start);
    end
    ring_tx.delete();
    ring_tx.push_back({op, NODE, 1'b0, 3'b000, length[5:0]});
    ring_tx.push_back(address);
    if (op == 2'b01)
      for (int i = 0; i < length; i++)
        ring_tx.push_back(ring_data[i]);
    ring_transmit(now);
    ring_answered = 1'b0;
    while (!ring_answered) begin
      if (rx_pending() != 0) begin
        rx_pop(ring_response, start);
        ring_answered = 1'b1;
      end else if (ring_reset_count != ring_resets || !ring_rst_n) begin
        break;
      end else if (waited > (now ? 300 : ring_timeout)) begin
        break;
      end else begin
        if (ring_reset_plan == 2 && rx_active) begin
          ring_reset_plan = 0;
          #(random_below(4000) / 1000.0);
          ring_rst_n = 1'b0;
        end else if (ring_reset_plan == 3 && waited == ring_reset_word) begin
          ring_reset_plan = 0;
          ring_rst_n = 1'b0;
        end else begin
          @(negedge ring_clk);
          waited++;
          if (!core_rst_n)
            core_low = 1'b1;
        end
      end
    end
    ring_core_hit = core_low || core_reset_count != core_resets || !core_rst_n;
    if (!ring_answered)
      return;
    ring_error = ring_response[0][9];
    if (ring_response[0][15:14] != 2'b11 || ring_response[0][13:10] != NODE || ring_response[0][8:6] != 3'b000
        || ring_response[0][5:0] != length[5:0])
      fail($sformatf("response header %h to request %h at %h", ring_response[0], ring_tx[0], address));
    if (ring_response.size() < 2 || ring_response[1] != address)
      fail($sformatf("response to %h echoes address %h", address, ring_response.size() > 1 ? ring_response[1] : 16'hxxxx));
    if (ring_response.size() != 2 + ((op == 2'b10) ? length : 0))
      fail($sformatf("response to %h has %0d words", address, ring_response.size()));
    for (int i = 0; i < length; i++)
      ring_data[i] = (op == 2'b10 && ring_response.size() > i + 2) ? ring_response[i + 2] : 16'h0;
    if (op == 2'b10 && ring_error)
      for (int i = 0; i < length; i++)
        if (ring_data[i] != 16'h0)
          fail($sformatf("error response from %h carries data %h", address, ring_data[i]));
  endtask

  // retried after a ring reset; an error is allowed only where a core reset met the request
  bit ring_first_cycle_pending = 1'b0;

  task automatic ring_request_body(input logic [1:0] op, input logic [15:0] address, input int length, input int expect_error);
      logic [15:0] saved [64];
    int resets = ring_reset_count;
    bit now = 1'b0;
    for (int i = 0; i < 64; i++)
      saved[i] = ring_data[i];
    forever begin
      for (int i = 0; i < 64; i++)
        ring_data[i] = saved[i];
      ring_exchange(op, address, length, now);
      if (ring_answered) begin
        if (now)
          ring_first_cycle_answers++;
        break;
      end
      if (now) begin
        ring_first_cycle_silent++;
        note($sformatf("request at %h in the first ring cycle after ring reset got no response", address));
      end else if (ring_reset_count == resets && ring_rst_n) begin
        fail($sformatf("no response to the %s of %h", op == 2'b10 ? "read" : "write", address));
        ring_error = 1'b0;
        return;
      end
      resets = ring_reset_count;
      wait (ring_rst_n);
      now = ring_first_cycle_pending;
      ring_first_cycle_pending = 1'b0;
      if (!now)
        repeat (3) @(negedge ring_clk);
    end
    ring_reset_plan = 0;
    if (ring_core_hit) begin
      if (expect_error == 0 && ring_error)
        note($sformatf("request at %h answered with error during core reset", address));
    end else if (expect_error != 2 && ring_error != expect_error[0]) begin
      fail($sformatf("%s of %h (%0d words): error bit %b, expected %0d", op == 2'b10 ? "read" : "write",
                     address, length, ring_error, expect_error));
    end
  endtask

  // one copy of the master serves every caller, to keep the simulator's build small
  logic [1:0] request_op = 2'b00;
  logic [15:0] request_address = '0;
  int request_length = 0;
  int request_expect = 0;
  bit request_single = 1'b0;
  bit request_now = 1'b0;
  bit request_go = 1'b0;
  bit request_check = 1'b0;
  logic [15:0] check_expected = '0;
  logic [15:0] check_mask = '0;

  initial forever begin
    wait (request_go);
    if (request_single)
      ring_exchange(request_op, request_address, request_length, request_now);
    else
      ring_request_body(request_op, request_address, request_length, request_expect);
    if (request_check && !ring_core_hit && (ring_data[0] & check_mask) != (check_expected & check_mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", request_address, ring_data[0], check_expected,
                     check_mask));
    request_check = 1'b0;
    request_go = 1'b0;
  end

  task automatic ring_request(input logic [1:0] op, input logic [15:0] address, input int length, input int expect_error);
    request_op = op;
    request_address = address;
    request_length = length;
    request_expect = expect_error;
    request_single = 1'b0;
    request_go = 1'b1;
    wait (!request_go);
  endtask

  task automatic ring_single(input logic [1:0] op, input logic [15:0] address, input int length, input bit now);
    request_op = op;
    request_address = address;
    request_length = length;
    request_single = 1'b1;
    request_now = now;
    request_go = 1'b1;
    wait (!request_go);
  endtask

  task automatic ring_write(input logic [15:0] address, input int length, input int expect_error);
      ring_request(2'b01, address, length, expect_error);
  endtask

  task automatic ring_write1(input logic [15:0] address, input logic [15:0] value, input int expect_error);
      ring_data[0] = value;
    ring_request(2'b01, address, 1, expect_error);
  endtask

  task automatic ring_read(input logic [15:0] address, input int length);
      ring_request(2'b10, address, length, 0);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [15:0] expected, input logic [15:0] mask);
    check_expected = expected;
    check_mask = mask;
    request_check = 1'b1;
    ring_request(2'b10, address, 1, 0);
  endtask

  // register map

  function automatic logic [15:0] field_mask(input logic [15:0] address);
    if (address == ADDR_CONTROL)
      return 16'h0001;
    if (address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE)
      return 16'hFFFF;
    if (address == ADDR_LAYERS)
      return 16'h001F;
    if (address == ADDR_GATHER_SHIFT)
      return 16'h000F;
    if (address == ADDR_LATENT_ADDR)
      return 16'h03FF;
    if (address >= ADDR_STAGE_SCALE && address < ADDR_STAGE_SCALE + 6)
      return 16'hFFFF;
    if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 32)
      return address[0] ? 16'h80FF : 16'h03FF;
    if (address >= ADDR_LAYER && address < ADDR_LAYER + 256)
      case (address[3:0])
        4'd0: return 16'hFF7F;
        4'd1: return 16'h03FF;
        4'd2: return 16'hF3FF;
        4'd3: return 16'h3FFF;
        4'd4: return 16'hF3FF;
        4'd5: return 16'hF3FF;
        4'd6: return 16'h3FFF;
        4'd7: return 16'hFFFF;
        4'd8: return 16'h001F;
        4'd9: return 16'h07FF;
        4'd10: return 16'h007F;
        default: return 16'h0000;
      endcase
    if (address >= ADDR_WEIGHT_STAGE && address < ADDR_WEIGHT_STAGE + 32)
      return 16'hFFFF;
    if (address >= ADDR_CB_STAGE && address < ADDR_CB_STAGE + 16)
      return 16'hFFFF;
    return 16'h0000;
  endfunction

  function automatic bit write_only(input logic [15:0] address);
    return address == ADDR_CALL_OPEN || address == ADDR_WEIGHT_COMMIT || address == ADDR_CB_COMMIT;
  endfunction

  function automatic bit is_protected(input logic [15:0] address);
    return (address >= ADDR_LAYERS && address <= ADDR_LATENT_ADDR)
        || (address >= ADDR_STAGE_SCALE && address < ADDR_STAGE_SCALE + 6)
        || (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 32)
        || (address >= ADDR_LAYER && address < ADDR_LAYER + 256)
        || (address >= ADDR_WEIGHT_STAGE && address <= ADDR_WEIGHT_COMMIT)
        || (address >= ADDR_CB_STAGE && address <= ADDR_CB_COMMIT);
  endfunction

  // the layer table, scales and both memories keep their contents through core reset
  function automatic bit kept_by_core_reset(input logic [15:0] address);
    return address >= ADDR_LAYER || (address >= ADDR_STAGE_SCALE && address < ADDR_STAGE_SCALE + 6);
  endfunction

  function automatic logic [15:0] reset_value(input logic [15:0] address);
    return (address == ADDR_ID) ? ID_VALUE : 16'h0000;
  endfunction

  logic [15:0] shadow [1024];

  // case files

  bit run_written = 1'b0;
  longint decode_start_cycle = -1;
  realtime decode_start_ns = 0.0;
  bit hold_stimulus = 1'b0;
  bit case_parked = 1'b0;
  int hook_kind = 0;
  bit hook_done = 1'b0;
  int timeout_scale = 1;
  int config_end = 0;
  logic [63:0] repeat_beat [8];
  int repeat_packet [8];
  int repeat_count = 0;

  task automatic load_case(input string name);
      string path;
    int fields;
    int words;
    for (int i = 0; i < CMD_FIELDS; i++)
      cmd_mem[i] = '1;
    for (int i = 0; i < PCM_FIELDS; i++)
      pcm_mem[i] = '1;
    path = {"tests/cases/", name, ".cmd"};
    $readmemh(path, cmd_mem);
    path = {"tests/cases/", name, ".pcm"};
    $readmemh(path, pcm_mem);

    cmd_count = 0;
    while (4 * cmd_count < CMD_FIELDS && cmd_mem[4 * cmd_count] >= 64'd1 && cmd_mem[4 * cmd_count] <= 64'd5)
      cmd_count++;
    if (cmd_count == 0) begin
      $display("ERROR: case %s has no commands", name);
      $display("BENCH FAIL: case file");
      $finish;
    end

    fields = 0;
    while (fields < PCM_FIELDS && pcm_mem[fields] != '1)
      fields += 4;
    words = fields / 4;
    if (words == 0 || words % PACKET_WORDS != 0 || words / PACKET_WORDS > MAX_PACKETS) begin
      $display("ERROR: case %s has %0d PCM words", name, words);
      $display("BENCH FAIL: case file");
      $finish;
    end
    packet_count = words / PACKET_WORDS;
    for (int w = 0; w < words; w++) begin
      int packet = w / PACKET_WORDS;
      if (pcm_mem[4 * w + 1] != 64'(w % PACKET_WORDS) || pcm_mem[4 * w] > 64'd63
          || (w % PACKET_WORDS != 0 && pcm_mem[4 * w] != 64'(expected_tid[packet]))) begin
        $display("ERROR: case %s PCM line %0d is out of order", name, w);
        $display("BENCH FAIL: case file");
        $finish;
      end
      if (w % PACKET_WORDS == 0)
        expected_tid[packet] = int'(pcm_mem[4 * w]);
      expected_data[w] = pcm_mem[4 * w + 2];
      expected_macs[w] = longint'(pcm_mem[4 * w + 3]);
    end

    // configuration prefix, and the first frame of each call as a repeatable unit
    config_end = cmd_count;
    for (int i = 0; i < cmd_count; i++)
      if (cmd_mem[4 * i] == 64'd3) begin
        config_end = i;
        break;
      end
    begin
      bit malformed = 1'b0;
      int served [64];
      repeat_count = 0;
      for (int c = 0; c < 64; c++)
        served[c] = 0;
      for (int i = 0; i < cmd_count; i++)
        if (cmd_mem[4 * i] == 64'd3) begin
          logic [63:0] data = cmd_mem[4 * i + 1];
          bit last = cmd_mem[4 * i + 2][0];
          if (malformed) begin
            if (last)
              malformed = 1'b0;
          end else if (!last) begin
            malformed = 1'b1;
          end else if (data[55:48] < 8'd64) begin
            int c = int'(data[53:48]);
            if (served[c] == 0 && repeat_count < 8)
              for (int p = 0; p < packet_count; p++)
                if (expected_tid[p] == c) begin
                  repeat_beat[repeat_count] = data;
                  repeat_packet[repeat_count] = p;
                  repeat_count++;
                  break;
                end
            served[c]++;
          end
        end
    end
    $display("case %s: %0d commands, %0d packets, configuration in the first %0d, %0d repeatable frames",
             name, cmd_count, packet_count, config_end, repeat_count);
  endtask

  task automatic wait_hold();
      if (hold_stimulus) begin
      case_parked = 1'b1;
      wait (!hold_stimulus);
      case_parked = 1'b0;
    end
  endtask

  task automatic wait_packets(input int count, input longint timeout);
      longint deadline = core_cycle + timeout * timeout_scale;
    case_parked = 1'b1;
    while (packets_received + packets_dropped < count && !abort_case) begin
      @(posedge core_clk);
      if (hold_stimulus)
        deadline++;
      else if (core_cycle > deadline) begin
        fail($sformatf("timeout waiting for PCM packet %0d (%0d received, %0d dropped)", count, packets_received,
                       packets_dropped));
        break;
      end
      if (hook_kind != 0 && !hook_done && run_written && !hold_stimulus) begin
        case_parked = 1'b0;
        run_hook();
        case_parked = 1'b1;
      end
    end
    case_parked = 1'b0;
  endtask

  task automatic run_commands_body(input int first, input int last, input bit skip_control);
      int i = first;
    while (i < last && !abort_case) begin
      logic [63:0] op;
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] c;
      wait_hold();
      op = cmd_mem[4 * i];
      a = cmd_mem[4 * i + 1];
      b = cmd_mem[4 * i + 2];
      c = cmd_mem[4 * i + 3];
      case (op)
        64'd1: begin
          logic [15:0] address = a[15:0];
          int length = 0;
          int expect_error;
          forever begin
            ring_data[length] = cmd_mem[4 * i + 2][15:0];
            length++;
            if (cmd_mem[4 * i + 3] != 0 || length == 63)
              break;
            i++;
          end
          expect_error = (cmd_mem[4 * i + 3] == 64'd2) ? 1 : 0;
          if (!(skip_control && address == ADDR_CONTROL && length == 1) && !(partial_config && kept_by_core_reset(address))) begin
            for (int k = 0; k < length; k++)
              if (expect_error == 0 && address + k < 1024)
                shadow[address + k] = ring_data[k];
            ring_write(address, length, expect_error);
            if (address <= ADDR_CONTROL && ADDR_CONTROL < address + length) begin
              run_written = shadow[1][0];
              if (run_written && decode_start_cycle < 0) begin
                decode_start_cycle = ring_sent_core;
                decode_start_ns = $realtime;
              end
            end
          end
          i++;
        end
        64'd2: begin
          read_check(a[15:0], b[15:0], c[15:0]);
          i++;
        end
        64'd3: begin
          bit keep = (i + 1 < last) && cmd_mem[4 * (i + 1)] == 64'd3;
          frame_beat(a, b[0], int'(c), keep, 1'b0);
          i++;
        end
        64'd4: begin
          wait_packets(int'(a), longint'(b));
          i++;
        end
        64'd5: begin
          repeat (int'(a)) begin
            @(posedge core_clk);
            if (abort_case)
              break;
          end
          i++;
        end
        default: begin
          fail($sformatf("case command %0d has op %0d", i, op));
          i++;
        end
      endcase
    end
  endtask

  int commands_first = 0;
  int commands_last = 0;
  bit commands_skip = 1'b0;
  bit commands_go = 1'b0;

  initial forever begin
    wait (commands_go);
    run_commands_body(commands_first, commands_last, commands_skip);
    commands_go = 1'b0;
  end

  task automatic run_commands(input int first, input int last, input bit skip_control);
    commands_first = first;
    commands_last = last;
    commands_skip = skip_control;
    commands_go = 1'b1;
    wait (!commands_go);
  endtask

  // longer than a frame from its take to its first PCM word, and than a stall of the sink
  function automatic int tail_cycles();
    return (ready_mode == 1 || ready_mode == 3) ? 8000 : 3000;
  endfunction

  task automatic quiet_tail();
    int seen = packets_received;
    repeat (tail_cycles()) @(posedge core_clk);
    if (packets_received != seen || sink_count != 0)
      fail("PCM output continued after the last expected packet");
  endtask

  task automatic finish_case();
      longint deadline = core_cycle + 2000000;
    while (queued_packets() != 0 && core_cycle < deadline)
      @(posedge core_clk);
    if (queued_packets() != 0)
      for (int c = 0; c < 64; c++)
        if (sb_queue[c].size() != 0)
          fail($sformatf("%0d expected packets for tid %0d never arrived", sb_queue[c].size(), c));
    quiet_tail();
  endtask

  task automatic run_case(input string name);
      load_case(name);
    reset_all();
    expect_case();
    run_commands(0, cmd_count, 1'b0);
    finish_case();
  endtask

  // refused writes while decoding runs
  task automatic refused_writes();
      logic [15:0] status;
    note("protected writes while decoding runs");
    read_check(ADDR_STATUS, 16'h0001, 16'h0001);
    ring_write1(ADDR_LAYER + 7, ~shadow[ADDR_LAYER + 7], 1);
    ring_write1(ADDR_STAGE_SCALE, shadow[ADDR_STAGE_SCALE] ^ 16'h0101, 1);
    for (int i = 0; i < 32; i++)
      ring_data[i] = 16'(random_below(65536));
    ring_data[32] = 16'h0000;
    ring_write(ADDR_WEIGHT_STAGE, 33, 1);
    ring_data[0] = 16'h0000;
    ring_write(ADDR_CB_COMMIT, 1, 1);
    ring_data[0] = 16'd62;
    ring_data[1] = ~shadow[ADDR_LAYERS];
    ring_data[2] = ~shadow[ADDR_GATHER_SHIFT];
    ring_write(ADDR_CALL_OPEN, 3, 1);
    ring_read(ADDR_STATUS, 1);
    status = ring_data[0];
    if (status[2:0] != 3'b101 && status[2:0] != 3'b111)
      fail($sformatf("STATUS %h after refused writes, expected RUNNING and REFUSED", status));
    read_check(ADDR_LAYER + 7, shadow[ADDR_LAYER + 7], 16'hFFFF);
    read_check(ADDR_STAGE_SCALE, shadow[ADDR_STAGE_SCALE], 16'hFFFF);
    read_check(ADDR_LAYERS, shadow[ADDR_LAYERS], 16'h001F);
    read_check(ADDR_GATHER_SHIFT, shadow[ADDR_GATHER_SHIFT], 16'h000F);
    read_check(ADDR_WEIGHT_STAGE + 5, shadow[ADDR_WEIGHT_STAGE + 5], 16'hFFFF);
    ring_write1(ADDR_STATUS, 16'h0004, 0);
    read_check(ADDR_STATUS, 16'h0000, 16'h0004);
  endtask

  int ring_resets_done = 0;

  task automatic run_hook();
      hook_done = 1'b1;
    case (hook_kind)
      1: refused_writes();
      2: begin
        note("ring reset while a read response is on the ring, PCM running");
        ring_reset_plan = 2;
        ring_first_cycle_pending = 1'b1;
        read_check(ADDR_LAYERS, shadow[ADDR_LAYERS], 16'h001F);
        note("ring reset while a write is outstanding, PCM running");
        ring_reset_plan = 3;
        ring_reset_word = random_range(0, 4);
        ring_first_cycle_pending = 1'b1;
        ring_write1(ADDR_STATUS, 16'h0004, 0);
        read_check(ADDR_LATENT_ADDR, shadow[ADDR_LATENT_ADDR], 16'h03FF);
      end
      default: ;
    endcase
  endtask

  // the injected reset is released by the master itself, so the retry can start in the first cycle after it
  always @(negedge ring_rst_n) begin
    if (test_name == "ring_reset" && checks_on) begin
      #(RESET_NS + random_below(100));
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_resets_done++;
    end
  end

  // register test

  task automatic check_block(input logic [15:0] first, input int length, input bit after_reset);
      for (int base = 0; base < length; base += 63) begin
      int n = (length - base > 63) ? 63 : length - base;
      ring_read(first + 16'(base), n);
      if (ring_error)
        fail($sformatf("read of %h got an error response", first + 16'(base)));
      for (int k = 0; k < n; k++) begin
        logic [15:0] address = first + 16'(base + k);
        logic [15:0] mask = 16'hFFFF;
        logic [15:0] expected;
        bit known = 1'b1;
        if (address == ADDR_ID)
          expected = ID_VALUE;
        else if (write_only(address))
          expected = 16'h0000;
        else if (address >= ADDR_FRAME_ERRORS && address <= ADDR_FRAMES_DONE && !after_reset)
          expected = 16'h0000;
        else if (!after_reset)
          expected = shadow[address[9:0]] & field_mask(address);
        else if (address <= ADDR_LATENT_ADDR)
          expected = 16'h0000;
        else if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 32 && address[0]) begin
          expected = 16'h0000;
          mask = 16'h00FF;
        end else if (field_mask(address) == 16'h0000)
          expected = 16'h0000;
        else
          known = 1'b0;
        if (known && (ring_data[k] & mask) != (expected & mask))
          fail($sformatf("register %h reads %h, expected %h under mask %h", address, ring_data[k], expected & mask, mask));
      end
    end
  endtask

  task automatic fill_block(input logic [15:0] first, input int length);
      for (int base = 0; base < length; base += 63) begin
      int n = (length - base > 63) ? 63 : length - base;
      for (int k = 0; k < n; k++) begin
        logic [15:0] address = first + 16'(base + k);
        ring_data[k] = 16'(random_below(65536));
        shadow[address[9:0]] = ring_data[k] & field_mask(address);
      end
      ring_write(first + 16'(base), n, 0);
    end
  endtask

  task automatic forward_check(input logic [15:0] header, input int words);
      logic [15:0] sent [$];
    logic [15:0] got [$];
    longint first_cycle;
    longint start;
    int waited = 0;
    sent.push_back(header);
    for (int i = 1; i < words; i++)
      sent.push_back(16'(random_below(65536)));
    for (int i = 0; i < words; i++) begin
      @(negedge ring_clk);
      ring_in_data = sent[i];
      ring_in_valid = 1'b1;
      ring_in_start = (i == 0);
      if (i == 0)
        first_cycle = ring_cycle;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    while (rx_pending() == 0 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (rx_pending() == 0) begin
      fail($sformatf("message %h was not forwarded", header));
      return;
    end
    rx_pop(got, start);
    if (got.size() != sent.size())
      fail($sformatf("forwarded message %h has %0d words, sent %0d", header, got.size(), sent.size()));
    for (int i = 0; i < got.size() && i < sent.size(); i++)
      if (got[i] != sent[i])
        fail($sformatf("forwarded message %h word %0d is %h, sent %h", header, i, got[i], sent[i]));
    if (start != first_cycle + 1)
      fail($sformatf("message %h forwarded after %0d ring cycles, expected 1", header, start - first_cycle));
  endtask

  task automatic silence_check(input logic [15:0] header, input logic [15:0] address);
      for (int i = 0; i < 2; i++) begin
      @(negedge ring_clk);
      ring_in_data = (i == 0) ? header : address;
      ring_in_valid = 1'b1;
      ring_in_start = (i == 0);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    repeat (300) @(negedge ring_clk);
    if (rx_pending() != 0) begin
      logic [15:0] got [$];
      longint start;
      rx_pop(got, start);
      fail($sformatf("request %h with length 0 got message %h", header, got[0]));
    end
  endtask

  task automatic test_registers();
      logic [15:0] unmapped [12] = '{16'h000A, 16'h000F, 16'h0016, 16'h001F, 16'h0040, 16'h00FF, 16'h0221,
                                   16'h023F, 16'h0251, 16'h0300, 16'h8000, 16'hFFFF};
    reset_all();

    note("reset values");
    check_block(16'h0000, 10, 1'b1);
    check_block(ADDR_STAGE_SCALE, 6, 1'b1);
    check_block(ADDR_CONTEXT, 32, 1'b1);
    check_block(ADDR_LAYER, 256, 1'b1);
    check_block(ADDR_WEIGHT_STAGE, 32, 1'b1);
    check_block(ADDR_CB_STAGE, 16, 1'b1);
    foreach (unmapped[i])
      read_check(unmapped[i], 16'h0000, 16'hFFFF);

    note("write and read back");
    fill_block(ADDR_LAYERS, 3);
    fill_block(ADDR_STAGE_SCALE, 6);
    fill_block(ADDR_CONTEXT, 32);
    fill_block(ADDR_LAYER, 256);
    fill_block(ADDR_WEIGHT_STAGE, 32);
    fill_block(ADDR_CB_STAGE, 16);
    for (int k = 0; k < 3; k++)
      ring_data[k] = 16'(random_below(65535) + 1);
    ring_write(ADDR_FRAME_ERRORS, 3, 0);
    check_block(16'h0003, 7, 1'b0);
    check_block(ADDR_STAGE_SCALE, 6, 1'b0);
    check_block(ADDR_CONTEXT, 32, 1'b0);
    check_block(ADDR_LAYER, 256, 1'b0);
    check_block(ADDR_WEIGHT_STAGE, 32, 1'b0);
    check_block(ADDR_CB_STAGE, 16, 1'b0);
    for (int k = 0; k < 8; k++) begin
      logic [15:0] address = ADDR_LAYER + 16'(random_below(256));
      read_check(address, shadow[address[9:0]], 16'hFFFF);
    end

    note("read-only and unmapped writes");
    ring_write1(ADDR_ID, 16'h1234, 0);
    read_check(ADDR_ID, ID_VALUE, 16'hFFFF);
    foreach (unmapped[i]) begin
      ring_write1(unmapped[i], 16'hA5A5, 0);
      read_check(unmapped[i], 16'h0000, 16'hFFFF);
    end
    ring_data[0] = 16'h1111;
    ring_data[1] = 16'h2222;
    ring_data[2] = 16'h3333;
    ring_data[3] = 16'h4444;
    ring_write(ADDR_STAGE_SCALE + 4, 4, 0);
    shadow[ADDR_STAGE_SCALE + 4] = 16'h1111;
    shadow[ADDR_STAGE_SCALE + 5] = 16'h2222;
    check_block(ADDR_STAGE_SCALE, 8, 1'b0);

    note("malformed requests and forwarding");
    silence_check({2'b10, NODE, 1'b0, 3'b000, 6'd0}, ADDR_ID);
    silence_check({2'b01, NODE, 1'b0, 3'b000, 6'd0}, ADDR_LAYERS);
    read_check(ADDR_LAYERS, shadow[ADDR_LAYERS], 16'h001F);
    forward_check({2'b01, 4'd2, 1'b0, 3'b000, 6'd3}, 5);
    forward_check({2'b10, 4'd0, 1'b0, 3'b000, 6'd5}, 2);
    forward_check({2'b00, NODE, 1'b0, 3'b000, 6'd2}, 4);
    forward_check({2'b11, NODE, 1'b0, 3'b000, 6'd1}, 3);
    forward_check({2'b11, 4'd7, 1'b1, 3'b000, 6'd2}, 2);
    forward_check({2'b01, 4'd15, 1'b0, 3'b000, 6'd40}, 42);

    note("refusal while running");
    ring_write1(ADDR_CONTROL, 16'h0001, 0);
    read_check(ADDR_STATUS, 16'h0001, 16'h0007);
    read_check(ADDR_CONTROL, 16'h0001, 16'h0001);
    ring_write1(ADDR_LAYERS, ~shadow[ADDR_LAYERS], 1);
    read_check(ADDR_STATUS, 16'h0005, 16'h0007);
    read_check(ADDR_LAYERS, shadow[ADDR_LAYERS], 16'h001F);
    ring_data[0] = 16'h0001;
    ring_data[1] = 16'h0000;
    ring_data[2] = 16'd62;
    ring_data[3] = ~shadow[ADDR_LAYERS];
    ring_write(ADDR_OVERRUNS, 4, 1);
    ring_write1(ADDR_STATUS, 16'h0004, 0);
    read_check(ADDR_STATUS, 16'h0001, 16'h0007);
    for (int i = 0; i < 33; i++)
      ring_data[i] = (i == 32) ? 16'h0000 : ~shadow[ADDR_WEIGHT_STAGE + i];
    ring_write(ADDR_WEIGHT_STAGE, 33, 1);
    ring_data[0] = 16'h0001;
    ring_write(ADDR_FRAME_ERRORS, 1, 0);
    check_block(ADDR_FRAME_ERRORS, 7, 1'b0);
    check_block(ADDR_WEIGHT_STAGE, 32, 1'b0);
    read_check(ADDR_STATUS, 16'h0005, 16'h0007);
    ring_write1(ADDR_CONTROL, 16'h0000, 0);
    repeat (10) @(negedge ring_clk);
    read_check(ADDR_STATUS, 16'h0004, 16'h0007);
    ring_write1(ADDR_STATUS, 16'h0004, 0);
    read_check(ADDR_STATUS, 16'h0000, 16'h0007);
    fill_block(ADDR_LAYERS, 3);
    check_block(ADDR_LAYERS, 3, 1'b0);

    note("refusal while decoding, output checked against the case");
    hook_kind = 1;
    hook_done = 1'b0;
    run_case("short");
    if (!hook_done)
      fail("the case never ran with RUN set, refusal during decoding not checked");
  endtask

  // reset tests

  int next_call = 10;

  bit partial_config = 1'b0;

  // the layer table and weight memory keep their contents through core reset
  task automatic configure();
      run_commands(0, config_end, 1'b1);
    ring_write1(ADDR_CONTROL, 16'h0001, 0);
    run_written = 1'b1;
  endtask

  // a fresh call decodes the first frame of a case call, whatever its ID
  task automatic send_repeat(input int which, input bit now);
      int c = next_call;
    logic [63:0] beat = repeat_beat[which % repeat_count];
    next_call = (next_call + 7) % 64;
    ring_write1(ADDR_CALL_OPEN, 16'(c), 0);
    sb_queue[c].push_back(repeat_packet[which % repeat_count]);
    beat[55:48] = 8'(c);
    frame_beat(beat, 1'b1, 0, 1'b0, now);
  endtask

  // with no frame in progress the FIFO empties within 300 PCM cycles unless the sink stalls for long
  task automatic wait_quiet();
      longint deadline = core_cycle + 3000000;
    int quiet = (ready_mode == 1 || ready_mode == 3) ? 1000 : 300;
    forever begin
      while (pcm_cycle - last_word_pcm < quiet && core_cycle < deadline)
        @(negedge pcm_clk);
      if (core_cycle >= deadline) begin
        fail("PCM output never went quiet");
        return;
      end
      if (!core_rst_n || !run_written)
        return;
      ring_read(ADDR_STATUS, 1);
      if (ring_data[0][1] == 1'b0 && pcm_cycle - last_word_pcm >= quiet) begin
        repeat (20) @(negedge ring_clk);
        ring_read(ADDR_STATUS, 1);
        if (ring_data[0][1] == 1'b0 && pcm_cycle - last_word_pcm >= quiet)
          return;
      end
      repeat (50) @(negedge ring_clk);
    end
  endtask

  task automatic wait_all_expected(input longint timeout);
      longint deadline = core_cycle + timeout * timeout_scale;
    while (queued_packets() != 0 && core_cycle < deadline)
      @(posedge core_clk);
    if (queued_packets() != 0)
      fail($sformatf("%0d expected packets missing", queued_packets()));
  endtask

  task automatic inject_core_reset_mid_packet();
      int word = random_range(5, 150);
    wait (run_written && sink_count == word);
    #(random_below(700) / 1000.0);
    mark_outstanding(OPTIONAL | PADDED);
    core_flush_window = 1'b1;
    core_flush_deadline = pcm_cycle + 12;
    abort_case = 1'b1;
    core_rst_n = 1'b0;
    note($sformatf("core reset at word %0d of a packet", word));
  endtask

  task automatic test_core_reset();
      load_case("short");
    reset_all();
    expect_case();
    fork
      run_commands(0, cmd_count, 1'b0);
      inject_core_reset_mid_packet();
    join
    abort_case = 1'b0;
    #(RESET_NS + random_below(150));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      frame_beat({8'h00, 8'd77, 48'h0102_0304_0506}, 1'b1, 0, 1'b0, 1'b1);
      begin
        @(negedge ring_clk);
        ring_single(2'b10, ADDR_ID, 1, 1'b1);
        if (!ring_answered)
          fail("no response to a read in the first ring cycle after core reset");
        else if (ring_error)
          note("read in the first ring cycle after core reset answered with error");
        else if (ring_data[0] != ID_VALUE)
          fail($sformatf("ID reads %h after core reset", ring_data[0]));
      end
    join
    run_written = 1'b0;
    wait_quiet();
    purge_optional();
    core_flush_window = 1'b0;
    if (sink_count != 0)
      fail("partial packet left after core reset");
    read_check(ADDR_FRAME_ERRORS, 16'h0001, 16'hFFFF);
    read_check(ADDR_CONTROL, 16'h0000, 16'h0001);
    ring_write1(ADDR_FRAME_ERRORS, 16'h0000, 0);
    note("case again after core reset, without the layer table and weights");
    expect_case();
    partial_config = 1'b1;
    run_commands(0, cmd_count, 1'b0);
    partial_config = 1'b0;
    finish_case();
    core_reset_stalled_sink();
  endtask

  // the flush waits for the packet in progress, which the sink holds back, while a new frame starts
  task automatic core_reset_stalled_sink();
    int word = random_range(5, 150);
    int polls = 0;
    note($sformatf("core reset at word %0d of a packet held by m_axis_tready, frame started during the flush", word));
    fork
      send_repeat(0, 1'b0);
      begin
        wait (sink_count == word);
        ready_hold = 1'b1;
        repeat (3) @(negedge pcm_clk);
        mark_outstanding(OPTIONAL | PADDED);
        core_flush_window = 1'b1;
        core_flush_deadline = pcm_cycle + 12;
        core_rst_n = 1'b0;
        #(RESET_NS + random_below(50));
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    for (int i = 0; i < 10; i++)
      shadow[i] = reset_value(16'(i));
    partial_config = 1'b1;
    configure();
    partial_config = 1'b0;
    send_repeat(1, 1'b0);
    do begin
      ring_read(ADDR_STATUS, 1);
      polls++;
    end while (ring_data[0][1] != 1'b1 && polls < 20);
    if (ring_data[0][1] != 1'b1)
      fail("no frame started after the core reset while the sink was held");
    repeat (2000) @(posedge core_clk);
    if (sink_count != word)
      fail($sformatf("held packet moved from word %0d to %0d while m_axis_tready was low", word, sink_count));
    ready_hold = 1'b0;
    wait_all_expected(200000);
    core_flush_window = 1'b0;
    quiet_tail();
  endtask

  task automatic test_ring_reset();
      int longest = 0;
    int target = -1;
    int n = 0;
    load_case("short");
    reset_all();
    expect_case();
    for (int i = 0; i < config_end; i++) begin
      if (cmd_mem[4 * i] == 64'd1) begin
        n++;
        if (cmd_mem[4 * i + 3] != 0) begin
          if (n > longest) begin
            longest = n;
            target = i;
          end
          n = 0;
        end
      end
    end
    if (target < 0) begin
      fail("case has no ring write to interrupt");
      return;
    end
    note($sformatf("ring reset inside a %0d-word write of the configuration", longest));
    run_commands(0, target - longest + 1, 1'b0);
    ring_reset_plan = 1;
    ring_reset_word = random_range(3, longest);
    ring_first_cycle_pending = 1'b1;
    hook_kind = 2;
    hook_done = 1'b0;
    run_commands(target - longest + 1, cmd_count, 1'b0);
    finish_case();
    if (!hook_done)
      fail("ring resets during decoding were not reached");
    if (ring_resets_done != 3)
      fail($sformatf("%0d ring resets applied, expected 3", ring_resets_done));
    $display("ring requests in the first cycle after ring reset: %0d answered, %0d dropped whole",
             ring_first_cycle_answers, ring_first_cycle_silent);
  endtask

  bit case_done = 1'b0;
  int pcm_resets_done = 0;

  task automatic inject_pcm_reset_mid_packet(input int count);
      for (int n = 0; n < count; n++) begin
      int word = random_range(5, 150);
      wait ((run_written && sink_count == word) || case_done);
      if (case_done)
        break;
      hold_stimulus = 1'b1;
      #(random_below(2000) / 1000.0);
      mark_outstanding(OPTIONAL);
      pcm_rst_n = 1'b0;
      note($sformatf("PCM reset at word %0d of a packet", word));
      #(RESET_NS + random_below(150));
      @(negedge pcm_clk);
      pcm_rst_n = 1'b1;
      wait (case_parked || case_done);
      wait_quiet();
      purge_optional();
      pcm_resets_done++;
      hold_stimulus = 1'b0;
      repeat (100) @(posedge core_clk);
    end
  endtask

  task automatic test_pcm_reset();
      load_case("short");
    reset_all();
    expect_case();
    case_done = 1'b0;
    fork
      begin
        run_commands(0, cmd_count, 1'b0);
        case_done = 1'b1;
      end
      inject_pcm_reset_mid_packet(2);
    join
    finish_case();
    if (pcm_resets_done != 2)
      fail($sformatf("%0d PCM resets applied in mid-packet, expected 2", pcm_resets_done));
    pcm_reset_test_mode();
  endtask

  // test_mode makes pcm_rst_n the read side's flush request, and a flush that meets a packet zero-fills the rest
  // of it, so the output word is zero after the reset
  // the sink holds the packet until the FIFO is full, because in test mode the write side takes the read side's
  // reset pointer for free room and would overrun the FIFO
  task automatic pcm_reset_test_mode();
    int word = random_range(5, 100);
    note($sformatf("PCM reset with test_mode at 1, at word %0d of a packet held by the sink", word));
    ready_mode = 0;
    send_repeat(0, 1'b0);
    wait (sink_count == word);
    ready_hold = 1'b1;
    test_mode = 1'b1;
    repeat (2000) @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1)
      fail("no word offered on m_axis while the sink held the packet");
    @(posedge pcm_clk);
    ready_hold = 1'b0;
    @(negedge pcm_clk);
    mark_outstanding(OPTIONAL);
    pcm_rst_n = 1'b0;
    repeat (3) @(negedge pcm_clk);
    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 64'd0)
      fail($sformatf("m_axis_tvalid %b and m_axis_tdata %h after a PCM reset in test mode, expected 0 and 0",
                     m_axis_tvalid, m_axis_tdata));
    test_mode = 1'b0;
    #(RESET_NS);
    @(negedge pcm_clk);
    pcm_rst_n = 1'b1;

    note("functional mode again after the PCM reset in test mode");
    wait_quiet();
    purge_optional();
    send_repeat(1, 1'b0);
    wait_all_expected(1000000);
    quiet_tail();
  endtask

  // minimum-length resets from a random state: 0 core, 1 ring, 2 PCM, 3 all
  task automatic reset_pulse(input int kind);
      if (kind == 0 || kind == 3) begin
      mark_outstanding(OPTIONAL | PADDED);
      core_flush_window = 1'b1;
      core_flush_deadline = pcm_cycle + 12;
    end else if (kind == 2) begin
      mark_outstanding(OPTIONAL);
    end
    if (kind == 0 || kind == 3)
      core_rst_n = 1'b0;
    if (kind == 1 || kind == 3)
      ring_rst_n = 1'b0;
    if (kind == 2 || kind == 3)
      pcm_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pcm_rst_n = 1'b1;
  endtask

  task automatic recover(input int kind);
      repeat (4) @(negedge ring_clk);
    if (kind == 0 || kind == 3) begin
      run_written = 1'b0;
      wait_quiet();
      purge_optional();
      core_flush_window = 1'b0;
      if (sink_count != 0)
        fail("partial packet left after core reset");
      read_check(ADDR_CONTROL, 16'h0000, 16'h0001);
      read_check(ADDR_LAYERS, reset_value(ADDR_LAYERS), 16'h001F);
      read_check(ADDR_LAYER, shadow[ADDR_LAYER], 16'hFFFF);
      read_check(ADDR_STAGE_SCALE, shadow[ADDR_STAGE_SCALE], 16'hFFFF);
      for (int i = 0; i < 10; i++)
        shadow[i] = reset_value(16'(i));
      partial_config = 1'b1;
      configure();
      partial_config = 1'b0;
    end else begin
      wait_quiet();
      purge_optional();
      read_check(ADDR_LAYERS, shadow[ADDR_LAYERS], 16'h001F);
      read_check(ADDR_LATENT_ADDR, shadow[ADDR_LATENT_ADDR], 16'h03FF);
      read_check(ADDR_CONTROL, 16'h0001, 16'h0001);
    end
  endtask

  task automatic test_reset_min();
      int kinds [4] = '{0, 1, 2, 3};
    longint frame_cycles;
    load_case("short");
    reset_all();
    configure();
    ready_mode = 2;

    note("calibration frame");
    frame_cycles = core_cycle;
    send_repeat(0, 1'b0);
    wait_all_expected(1000000);
    frame_cycles = core_cycle - frame_cycles;
    $display("one frame takes %0d core cycles from packet to last PCM word", frame_cycles);

    for (int i = 3; i > 0; i--) begin
      int j = int'(random_below(i + 1));
      int t = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = t;
    end
    foreach (kinds[n]) begin
      int frames = random_range(1, 3);
      longint delay = longint'(random_below(32'(frame_cycles * frames)));
      note($sformatf("reset kind %0d after %0d frames and %0d core cycles", kinds[n], frames, delay));
      for (int f = 0; f < frames; f++)
        send_repeat(int'(random_below(8)), 1'b0);
      fork
        begin
          repeat (delay) @(posedge core_clk);
          #(random_below(5000) / 1000.0);
          reset_pulse(kinds[n]);
        end
        begin
          repeat (delay + 1) @(posedge core_clk);
          ring_read(ADDR_ID, 1);
          if (ring_answered && !ring_error && ring_data[0] != ID_VALUE)
            fail($sformatf("ID reads %h around a reset", ring_data[0]));
        end
      join
      recover(kinds[n]);
      send_repeat(int'(random_below(8)), 1'b0);
      wait_all_expected(1000000);
    end
    ready_mode = 0;
  endtask

  // sweeps of a reset's start over one transfer between clocks
  task automatic sweep_ring_read(input int kind, input real step_ns, input int steps);
      for (int k = 0; k < steps; k++) begin
      fork
        begin
          @(negedge ring_clk);
          #(step_ns * k);
          if (kind == 0)
            core_rst_n = 1'b0;
          else
            ring_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
        begin
          ring_single(2'b10, ADDR_ID, 1, 1'b0);
          if (ring_answered && !ring_error && ring_data[0] != ID_VALUE)
            fail($sformatf("ID read answered %h without error, reset %0.3f ns after the header", ring_data[0], step_ns * k));
          if (!ring_answered && kind == 0)
            fail($sformatf("no response to a read met by core reset at step %0d", k));
        end
      join
      repeat (6) @(negedge ring_clk);
      if (rx_pending() != 0) begin
        logic [15:0] stray [$];
        longint start;
        rx_pop(stray, start);
        if (kind == 0)
          fail($sformatf("extra ring message %h after core reset at step %0d", stray[0], k));
        else
          fail($sformatf("stale ring message %h after ring reset at step %0d", stray[0], k));
      end
      read_check(ADDR_GATHER_SHIFT, kind == 0 ? reset_value(ADDR_GATHER_SHIFT) : shadow[ADDR_GATHER_SHIFT], 16'h000F);
    end
  endtask

  task automatic test_reset_sweep();
      longint start_cycle;
    longint latency;
    longint first_word_delay;
    load_case("short");
    reset_all();

    start_cycle = ring_cycle;
    ring_read(ADDR_ID, 1);
    latency = ring_cycle - start_cycle;
    $display("ring read takes %0d ring cycles", latency);

    note("core reset swept over a ring read");
    sweep_ring_read(0, 2.0 * core_period_ns, int'((latency + 2) * 2.5 / core_period_ns));
    note("ring reset swept over a ring read");
    ring_write1(ADDR_GATHER_SHIFT, 16'h0005, 0);
    shadow[ADDR_GATHER_SHIFT] = 16'h0005;
    sweep_ring_read(1, 2.5, int'((latency + 2) * 2));

    note("PCM reset swept over the first word of a packet");
    configure();
    ready_mode = 0;
    start_cycle = pcm_cycle;
    send_repeat(0, 1'b0);
    wait (sink_count != 0);
    first_word_delay = pcm_cycle - start_cycle;
    wait_all_expected(1000000);
    $display("first PCM word %0d PCM cycles after the packet", first_word_delay);
    for (int k = -6; k <= 1; k++) begin
      fork
        send_repeat(int'(random_below(8)), 1'b0);
        begin
          longint edge_cycle = pcm_cycle + first_word_delay + k;
          wait (pcm_cycle >= edge_cycle);
          #(random_below(2000) / 1000.0);
          mark_outstanding(OPTIONAL);
          pcm_rst_n = 1'b0;
          #(RESET_NS);
          pcm_rst_n = 1'b1;
        end
      join
      wait_quiet();
      purge_optional();
    end
    send_repeat(int'(random_below(8)), 1'b0);
    wait_all_expected(1000000);

    note("core reset swept over the first and last words of a packet");
    for (int k = -3; k <= 3; k += 3) begin
      longint edge_cycle;
      bit at_end = (k % 2) != 0;
      fork
        send_repeat(int'(random_below(8)), 1'b0);
        begin
          edge_cycle = pcm_cycle + first_word_delay + k + (at_end ? PACKET_WORDS : 0);
          wait (pcm_cycle >= edge_cycle);
          #(random_below(2000) / 1000.0);
          reset_pulse(0);
        end
      join
      recover(0);
    end
    send_repeat(int'(random_below(8)), 1'b0);
    wait_all_expected(1000000);
  endtask

  // workload

  task automatic report_throughput();
      longint t_end;
    longint worst = -1;
    longint worst_start = 0;
    longint starts [$];
    int n = measure_cycle.size();
    longint running [$];
    longint peak = 0;
    if (n == 0 || decode_start_cycle < 0) begin
      fail("workload produced no measured PCM words");
      return;
    end
    foreach (measure_macs[i]) begin
      if (measure_macs[i] > peak)
        peak = measure_macs[i];
      running.push_back(peak);
    end
    t_end = measure_cycle[n - 1];
    starts.push_back(decode_start_cycle);
    for (int i = 0; i < n; i++) begin
      starts.push_back(measure_cycle[i]);
      starts.push_back(measure_cycle[i] - WINDOW_CYCLES - 1);
    end
    foreach (starts[s]) begin
      longint from = starts[s];
      longint to = from + WINDOW_CYCLES;
      longint at_from = 0;
      longint at_to = 0;
      if (from < decode_start_cycle || to > t_end)
        continue;
      for (int i = 0; i < n; i++) begin
        if (measure_cycle[i] <= from)
          at_from = running[i];
        if (measure_cycle[i] <= to)
          at_to = running[i];
      end
      if (worst < 0 || at_to - at_from < worst) begin
        worst = at_to - at_from;
        worst_start = from;
      end
    end
    $display("workload: decoding from core cycle %0d to %0d, %0d MACs, worst window starts at %0d",
             decode_start_cycle, t_end, peak, worst_start);
    if (worst < 0) begin
      fail($sformatf("workload decoded for %0d core cycles, fewer than one window", t_end - decode_start_cycle));
      return;
    end
    $display("FIGURE macs_per_kcycle %0d", worst / (WINDOW_CYCLES / 1000));
    $display("FIGURE decode_start_ns %0d", longint'(decode_start_ns));
  endtask

  // words of the packet still in progress when the run stops
  task automatic check_partial_packet();
    int tid = int'(sink_tid);
    int packet;
    if (sink_count == 0)
      return;
    if (sb_queue[tid].size() == 0) begin
      fail($sformatf("unexpected PCM words for tid %0d", tid));
      return;
    end
    packet = sb_queue[tid][0] & 32'hFFFFF;
    for (int i = 0; i < sink_count; i++) begin
      if (sink_words[i] !== expected_data[packet * PACKET_WORDS + i]) begin
        fail($sformatf("PCM packet %0d (tid %0d): word %0d expected %h got %h", packet, tid, i,
                       expected_data[packet * PACKET_WORDS + i], sink_words[i]));
        break;
      end
      measure_cycle.push_back(sink_cycles[i]);
      measure_macs.push_back(expected_macs[packet * PACKET_WORDS + i]);
    end
    $display("workload: %0d packets and %0d words of the next checked", packets_received, sink_count);
  endtask

  task automatic test_workload();
    measure_on = 1'b1;
    load_case("workload");
    reset_all();
    expect_case();
    fork
      run_commands(0, cmd_count, 1'b0);
      begin
        wait (decode_start_cycle >= 0);
        wait (core_cycle >= decode_start_cycle + WORKLOAD_CYCLES);
        abort_case = 1'b1;
      end
    join
    check_partial_packet();
    measure_on = 1'b0;
    report_throughput();
  endtask

  // layer table entries beyond LAYERS are unused, so a PCM kind with one sample there must change nothing
  task automatic test_unused_layers();
    int layers;
    load_case("short");
    reset_all();
    expect_case();
    run_commands(0, config_end, 1'b0);
    layers = int'(shadow[ADDR_LAYERS][4:0]);
    note($sformatf("layer table entries %0d to 15 set to PCM kind with one sample", layers));
    for (int l = layers; l < 16; l++) begin
      ring_data[0] = 16'h0002;
      ring_write(ADDR_LAYER + 16'(16 * l), 1, 0);
      ring_data[0] = 16'h0000;
      ring_write(ADDR_LAYER + 16'(16 * l + 10), 1, 0);
    end
    run_commands(config_end, cmd_count, 1'b0);
    finish_case();
  endtask

  // a frame decoded alone, against the dispatch cycles of the specification's section Reference network (groups
  // times the larger of the column count and LANES/4, times the rate)
  // the allowance is twice the 30-cycle bubble of section Decoding schedule for every step, and 2000 cycles for the
  // take, gather, state load and store and the 160 words at the PCM port
  task automatic frame_time_check();
    longint dispatch = 0;
    longint steps = 0;
    longint limit;
    longint start;
    int layers = int'(shadow[ADDR_LAYERS][4:0]);
    for (int l = 0; l < layers; l++) begin
      logic [15:0] kind_word = shadow[ADDR_LAYER + 16 * l];
      int groups = int'(kind_word[15:12]) + 1;
      int taps = (l == 0) ? 1 : int'(kind_word[6:4]) + 1;
      int a_words = (l == 0) ? 4 : int'(shadow[ADDR_LAYER + 16 * l + 2][15:12]) + 1;
      int b_words = (kind_word[1:0] == 2'd1) ? int'(shadow[ADDR_LAYER + 16 * l + 4][15:12]) + 1 : 0;
      int cols = 8 * (taps * a_words + b_words);
      int rate = int'(shadow[ADDR_LAYER + 16 * l + 1][9:0]);
      dispatch += longint'(groups) * ((cols > DRAIN_CYCLES) ? cols : DRAIN_CYCLES) * rate;
      steps += rate;
    end
    limit = dispatch + 60 * steps + 2000;
    ready_mode = 0;
    send_repeat(0, 1'b0);
    start = core_cycle;
    wait_all_expected(1000000);
    $display("one frame takes %0d core cycles from its packet to its last PCM word, %0d dispatch cycles in %0d steps, limit %0d",
             core_cycle - start, dispatch, steps, limit);
    if (core_cycle - start > limit)
      fail($sformatf("a frame took %0d core cycles, over the limit of %0d", core_cycle - start, limit));
  endtask

  // main

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_below(1));
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_phase_ns = random_below(period_ps) / 1000.0;
    ring_phase_ns = random_below(5000) / 1000.0;
    pcm_phase_ns = random_below(2000) / 1000.0;
    for (int i = 0; i < 1024; i++)
      shadow[i] = 16'h0000;
    for (int c = 0; c < 64; c++) begin
      frames_sent[c] = 0;
      received_by_tid[c] = 0;
      dropped_by_tid[c] = 0;
    end
    if (test_name == "workload")
      watchdog_ns = 4000000.0;
    $display("test %s, seed %0d, core_clk %0d ps", test_name, seed, period_ps);
    clocks_go = 1'b1;

    test_go = 1'b1;
  end

  bit test_go = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "basic" || test_name == "fresh" || test_name == "errors" || test_name == "backpressure"
        || test_name == "deep") begin
      if (test_name == "backpressure" || test_name == "deep") begin
        ready_mode = (test_name == "deep") ? 3 : 1;
        timeout_scale = 20;
        run_case(test_name == "deep" ? "deep" : "basic");
        if (test_name == "deep")
          frame_time_check();
      end else begin
        run_case(test_name);
      end
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "pcm_reset") begin
      test_pcm_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "unused_layers") begin
      test_unused_layers();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    string names [13] = '{"workload", "basic", "fresh", "errors", "backpressure", "deep", "registers", "core_reset",
                          "ring_reset", "pcm_reset", "reset_min", "reset_sweep", "unused_layers"};
    bit known = 1'b0;
    wait (test_go);
    foreach (names[i])
      if (names[i] == test_name)
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
