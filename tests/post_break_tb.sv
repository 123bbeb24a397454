`timescale 1ps/1ps

module post_break_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int CHAIN = 16;

  localparam logic [1:0] ACT = 2'd0;
  localparam logic [1:0] GRU = 2'd1;
  localparam logic [1:0] PCM = 2'd2;
  localparam logic [1:0] NONE = 2'd0;

  // the act layer wraps its ring in its last group
  localparam int ACT_GROUPS = 6;
  localparam logic [9:0] ACT_BASE = 10'h100;
  localparam int ACT_RING = 44;
  localparam int GRU_GROUPS = 4;
  localparam logic [9:0] GRU_BASE = 10'h200;
  localparam int PCM_GROUPS = 2;
  localparam int PCM_SAMPLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic drain_valid = 1'b0;
  logic [3:0][31:0] drain_data = '0;
  logic desc_valid = 1'b0;
  logic [3:0] desc_layer = '0;
  logic [1:0] desc_kind = '0;
  logic [1:0] desc_func = '0;
  logic [15:0] desc_mult = '0;
  logic [4:0] desc_shift = '0;
  logic [3:0] desc_group = '0;
  logic desc_last_group = 1'b0;
  logic [9:0] desc_out_addr = '0;
  logic [9:0] desc_ring_base = '0;
  logic [9:0] desc_ring_end = '0;
  logic [6:0] desc_samples = '0;
  logic hidden_write_valid = 1'b0;
  logic [2:0] hidden_write_index = '0;
  logic [63:0] hidden_write_data = '0;
  wire post_write_valid;
  wire [9:0] post_write_addr;
  wire [63:0] post_write_data;
  wire post_write_commit;
  wire [3:0] post_write_layer;
  wire pcm_word_valid;
  wire [63:0] pcm_word;

  ncd_post dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .desc_valid        (desc_valid),
    .desc_layer        (desc_layer),
    .desc_kind         (desc_kind),
    .desc_func         (desc_func),
    .desc_mult         (desc_mult),
    .desc_shift        (desc_shift),
    .desc_group        (desc_group),
    .desc_last_group   (desc_last_group),
    .desc_out_addr     (desc_out_addr),
    .desc_ring_base    (desc_ring_base),
    .desc_ring_end     (desc_ring_end),
    .desc_samples      (desc_samples),
    .hidden_write_valid(hidden_write_valid),
    .hidden_write_index(hidden_write_index),
    .hidden_write_data (hidden_write_data),
    .post_write_valid  (post_write_valid),
    .post_write_addr   (post_write_addr),
    .post_write_data   (post_write_data),
    .post_write_commit (post_write_commit),
    .post_write_layer  (post_write_layer),
    .pcm_word_valid    (pcm_word_valid),
    .pcm_word          (pcm_word)
  );

  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  // drain words: int8 for act and gru layers, int16 for pcm, so a unit multiplier passes them through
  function automatic logic [31:0] drain_value(logic [1:0] kind, int group, int position, int chain);
    int seed;
    seed = (group * CHAIN + position) * 4 + chain;
    if (kind == PCM) return 32'(signed'(16'(seed * 16'h0125 + 16'h8a31)));
    return 32'(signed'(8'(seed * 8'h2b + 8'h11)));
  endfunction

  function automatic logic [31:0] act_word(int group, int position);
    logic [31:0] word;
    for (int chain = 0; chain < 4; chain++)
      word[8*chain +: 8] = drain_value(ACT, group, position, chain)[7:0];
    return word;
  endfunction

  function automatic logic [63:0] pcm_expected(int position);
    logic [63:0] word;
    for (int chain = 0; chain < 4; chain++)
      word[16*chain +: 16] = drain_value(PCM, 0, position, chain)[15:0];
    return word;
  endfunction

  // expected writes of the activation port and expected pcm words, checked in order
  typedef struct {
    logic [9:0]  addr;
    logic [63:0] data;
    bit          check_data;
    logic        commit;
    logic [3:0]  layer;
  } write_t;

  write_t writes[$];
  logic [63:0] pcm_words[$];
  bit checking = 1'b0;

  always @(posedge clk) begin
    write_t expected;

    if (checking) begin
      if (post_write_valid === 1'b1) begin
        if (writes.size() == 0) $fatal(1, "post_break: write to %h with none expected", post_write_addr);
        expected = writes.pop_front();
        if (post_write_addr !== expected.addr || post_write_commit !== expected.commit
            || post_write_layer !== expected.layer || (expected.check_data && post_write_data !== expected.data))
          $fatal(1, "post_break: write %h data %h commit %b layer %0d, %h data %h commit %b layer %0d expected",
                 post_write_addr, post_write_data, post_write_commit, post_write_layer, expected.addr,
                 expected.data, expected.commit, expected.layer);
      end else if (post_write_valid !== 1'b0) begin
        $fatal(1, "post_break: post_write_valid is %b", post_write_valid);
      end

      if (pcm_word_valid === 1'b1) begin
        if (pcm_words.size() == 0) $fatal(1, "post_break: pcm word %h with none expected", pcm_word);
        if (pcm_word !== pcm_words[0]) $fatal(1, "post_break: pcm word %h, %h expected", pcm_word, pcm_words[0]);
        void'(pcm_words.pop_front());
      end else if (pcm_word_valid !== 1'b0) begin
        $fatal(1, "post_break: pcm_word_valid is %b", pcm_word_valid);
      end
    end
  end

  task automatic clear_inputs();
    desc_valid = 1'b0;
    drain_valid = 1'b0;
    drain_data = '0;
    scan_en = 1'b0;
  endtask

  task automatic set_descriptor(logic [1:0] kind, int layer, int group, int groups);
    desc_kind = kind;
    desc_layer = 4'(layer);
    desc_func = NONE;
    desc_mult = 16'd1;
    desc_shift = 5'd0;
    desc_group = 4'(group);
    desc_last_group = group == groups - 1;
    desc_samples = 7'(PCM_SAMPLES);
    case (kind)
      ACT: begin
        desc_out_addr = ACT_BASE + 10'((group * CHAIN / 2) % ACT_RING);
        desc_ring_base = ACT_BASE;
        desc_ring_end = ACT_BASE + 10'(ACT_RING);
      end
      GRU: begin
        desc_out_addr = GRU_BASE + 10'(2 * group);
        desc_ring_base = 10'h000;
        desc_ring_end = 10'h3ff;
      end
      default: begin
        desc_out_addr = 10'h000;
        desc_ring_base = 10'h000;
        desc_ring_end = 10'h3ff;
      end
    endcase
  endtask

  task automatic expect_layer(logic [1:0] kind, int layer, int groups);
    for (int group = 0; group < groups; group++) begin
      case (kind)
        ACT: begin
          for (int pair = 0; pair < CHAIN / 2; pair++)
            writes.push_back('{ACT_BASE + 10'((group * CHAIN / 2 + pair) % ACT_RING),
                               {act_word(group, 2 * pair + 1), act_word(group, 2 * pair)}, 1'b1,
                               group == groups - 1 && pair == CHAIN / 2 - 1, 4'(layer)});
        end
        GRU: begin
          for (int word = 0; word < 2; word++)
            writes.push_back('{GRU_BASE + 10'(2 * group + word), 64'd0, 1'b0,
                               group == groups - 1 && word == 1, 4'(layer)});
        end
        default: begin
          if (group == 0)
            for (int position = 0; position < PCM_SAMPLES / 4; position++)
              pcm_words.push_back(pcm_expected(position));
        end
      endcase
    end
  endtask

  // groups drained back to back, each descriptor pushed while the descriptor fifo has room. The rounding
  // constant is decoded from the head a cycle ahead of the first drain, so the drains start only once the
  // fifo has filled, as they do behind the sequencer, which pushes a descriptor when it issues the group
  task automatic run_layer(logic [1:0] kind, int layer, int groups);
    int pushed = 0;
    int drained = 0;
    int done;
    int group;
    int position;

    expect_layer(kind, layer, groups);
    while (drained < groups * CHAIN) begin
      @(negedge clk);
      done = drained / CHAIN;
      drain_valid = pushed > done && (drained > 0 || pushed == (groups < 4 ? groups : 4));
      desc_valid = pushed < groups && pushed - done < 4;
      if (desc_valid) begin
        set_descriptor(kind, layer, pushed, groups);
        pushed++;
      end
      if (drain_valid) begin
        group = drained / CHAIN;
        position = drained % CHAIN;
        for (int chain = 0; chain < 4; chain++)
          drain_data[chain] = drain_value(kind, group, position, chain);
        drained++;
      end
    end
    @(negedge clk);
    clear_inputs();
  endtask

  task automatic wait_outputs();
    for (int cycle = 0; cycle < 40 && (writes.size() != 0 || pcm_words.size() != 0); cycle++)
      @(negedge clk);
    if (writes.size() != 0 || pcm_words.size() != 0)
      $fatal(1, "post_break: %0d writes and %0d pcm words missing", writes.size(), pcm_words.size());
  endtask

  task automatic load_hidden();
    for (int word = 0; word < 8; word++) begin
      @(negedge clk);
      hidden_write_valid = 1'b1;
      hidden_write_index = 3'(word);
      hidden_write_data = '0;
    end
    @(negedge clk);
    hidden_write_valid = 1'b0;
  endtask

  // an act layer that wraps its ring, a gru layer and a pcm layer, each checked word by word
  task automatic keep_rules();
    checking = 1'b1;
    run_layer(ACT, 0, ACT_GROUPS);
    wait_outputs();
    load_hidden();
    run_layer(GRU, 1, GRU_GROUPS);
    wait_outputs();
    run_layer(PCM, 2, PCM_GROUPS);
    wait_outputs();
    checking = 1'b0;
  endtask

  // scan shift clocks every descriptor entry, so the head turns from act to pcm within each group. The
  // queue is pushed at the first drain cycle of each group and the packer never pops it, while a descriptor
  // pushed with each last drain cycle keeps the fifo at one. The drains start two cycles after the first push,
  // so that the descriptor rules hold
  task automatic drain_under_scan(int groups);
    @(negedge clk);
    scan_en = 1'b1;
    set_descriptor(ACT, 0, 0, groups);
    desc_valid = 1'b1;
    @(negedge clk);
    desc_valid = 1'b0;
    for (int cycle = 0; cycle < groups * CHAIN; cycle++) begin
      @(negedge clk);
      drain_valid = 1'b1;
      desc_valid = cycle % CHAIN == CHAIN - 1;
      desc_kind = (cycle % CHAIN == CHAIN - 1) ? ACT : PCM;
    end
    @(negedge clk);
    clear_inputs();
  endtask

  // descriptors and drains in a fixed mix that overflows and underflows the descriptor fifo, then drains
  // under scan shift with the head kind drawn at random each cycle. From a random start the positions of the
  // push and the pop within a group are unknown, so a random kind is what leaves pushes without pops
  task automatic misuse(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      desc_valid = cycle % 3 != 1;
      drain_valid = cycle % 5 != 4;
      desc_kind = cycle % 4 == 3 ? GRU : ACT;
      desc_group = 4'(cycle % 3);
      for (int chain = 0; chain < 4; chain++)
        drain_data[chain] = drain_value(PCM, cycle, 0, chain);
    end

    scan_en = 1'b1;
    for (int cycle = 0; cycle < 8 * cycles; cycle++) begin
      @(negedge clk);
      desc_valid = cycle % 4 == 0;
      drain_valid = 1'b1;
      desc_kind = $urandom_range(1) ? ACT : PCM;
    end
    @(negedge clk);
    clear_inputs();
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  string mode;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "control";

    if (mode == "before_reset") begin
      rst_n = 1'b1;
      misuse(128);
      reset_unit();
      keep_rules();
    end else begin
      reset_unit();
      if (mode == "control") begin
        keep_rules();
      end else if (mode == "descriptor_overflow") begin
        // five descriptors and no drain
        for (int group = 0; group < 5; group++) begin
          @(negedge clk);
          set_descriptor(ACT, 0, group, 5);
          desc_valid = 1'b1;
        end
        @(negedge clk);
        desc_valid = 1'b0;
      end else if (mode == "drain_empty") begin
        // one drain cycle more than the layer has descriptors for
        checking = 1'b1;
        run_layer(ACT, 0, 4);
        wait_outputs();
        checking = 1'b0;
        @(negedge clk);
        drain_valid = 1'b1;
        @(negedge clk);
        drain_valid = 1'b0;
      end else if (mode == "early_drain") begin
        // a layer of one group, whose drain starts in the cycle after its descriptor is queued. A full layer
        // goes first, so the stale head ahead of that drain has the same shift
        run_layer(ACT, 0, 4);
        run_layer(ACT, 1, 1);
      end else if (mode == "layer_shift") begin
        // two act layers of two groups, the second with another shift, queued ahead and drained with no gap
        for (int group = 0; group < 4; group++) begin
          @(negedge clk);
          set_descriptor(ACT, group / 2, group % 2, 2);
          desc_shift = (group < 2) ? 5'd0 : 5'd3;
          desc_valid = 1'b1;
        end
        @(negedge clk);
        desc_valid = 1'b0;
        for (int cycle = 0; cycle < 4 * CHAIN; cycle++) begin
          @(negedge clk);
          drain_valid = 1'b1;
        end
        @(negedge clk);
        clear_inputs();
      end else if (mode == "queue_overflow") begin
        drain_under_scan(5);
      end else begin
        $fatal(1, "post_break: unknown mode %s", mode);
      end
    end

    repeat (40) @(negedge clk);
    $display("post_break: end of run, mode %s", mode);
    $finish;
  end

  initial begin
    #5_000_000;
    $fatal(1, "post_break: watchdog, mode %s", mode);
  end

endmodule
