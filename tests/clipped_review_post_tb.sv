`timescale 1ps/1ps

module clipped_review_post_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int CHAIN = 16;

  localparam logic [1:0] ACT = 2'd0;
  localparam logic [1:0] GRU = 2'd1;
  localparam logic [1:0] PCM = 2'd2;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [15:0] ADDR_CLIPPED = 16'h000A;

  localparam logic [31:0] ACC_MAX = 32'h7fffffff;
  localparam logic [31:0] ACC_MIN = 32'h80000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic drain_valid = 1'b0;
  logic [3:0][31:0] drain_data = '0;
  logic desc_valid = 1'b0;
  logic [3:0] desc_layer = '0;
  logic [1:0] desc_kind = '0;
  logic [15:0] desc_mult = '0;
  logic [4:0] desc_shift = '0;
  logic [3:0] desc_group = '0;
  logic desc_last_group = 1'b0;
  logic [6:0] desc_samples = '0;
  logic [9:0] desc_out_addr = '0;
  logic hidden_write_valid = 1'b0;
  logic [2:0] hidden_write_index = '0;
  wire pcm_word_valid;
  wire [63:0] pcm_word;
  wire [2:0] pcm_clipped;

  ncd_post dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .desc_valid        (desc_valid),
    .desc_layer        (desc_layer),
    .desc_kind         (desc_kind),
    .desc_func         (2'd0),
    .desc_mult         (desc_mult),
    .desc_shift        (desc_shift),
    .desc_group        (desc_group),
    .desc_last_group   (desc_last_group),
    .desc_out_addr     (desc_out_addr),
    .desc_ring_base    (10'h100),
    .desc_ring_end     (10'h140),
    .desc_samples      (desc_samples),
    .hidden_write_valid(hidden_write_valid),
    .hidden_write_index(hidden_write_index),
    .hidden_write_data (64'd0),
    .pcm_word_valid    (pcm_word_valid),
    .pcm_word          (pcm_word),
    .pcm_clipped       (pcm_clipped)
  );

  // the counter behind the post unit, on the same core reset
  logic req_valid = 1'b0;
  logic [1:0] req_kind = '0;
  logic [15:0] req_addr = '0;
  logic [15:0] req_data = '0;
  wire req_ready;
  wire resp_valid;
  wire [15:0] resp_data;

  ncd_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_ready   (1'b1),
    .frame_busy   (1'b0),
    .frame_done   (1'b0),
    .frame_error  (1'b0),
    .frame_overrun(1'b0),
    .pcm_clipped  (pcm_clipped)
  );

  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  int checks = 0;
  int failures = 0;

  task automatic miss(string text);
    failures++;
    if (failures <= 20)
      $display("clipped_review_post: MISS %s", text);
  endtask

  // reference requantization, 64-bit, before saturation
  function automatic longint requantized(logic [31:0] accumulator, logic [15:0] mult, logic [4:0] shift);
    longint product;
    product = longint'($signed(accumulator)) * longint'($signed(mult));
    if (shift != 0)
      product = product + (longint'(1) <<< (shift - 1));
    return product >>> shift;
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // one group: descriptor fields and its 16 x 4 accumulators, output 4j+k on drain cycle j, chain k
  typedef struct {
    logic [1:0]  kind;
    logic [3:0]  layer;
    logic [15:0] mult;
    logic [4:0]  shift;
    logic [3:0]  group;
    logic        last_group;
    int          samples;
    logic [31:0] accumulator [64];
  } group_t;

  group_t groups[$];

  // expected pcm samples in stream order, and the clipped flags before each position
  logic [15:0] samples_expected[$];
  int clipped_before[$];
  int words_seen = 0;
  int clipped_seen = 0;
  int clipped_total = 0;
  int at_limit = 0;
  int past_limit = 0;
  bit checking = 1'b0;

  task automatic expect_group(group_t group);
    longint value;
    if (group.kind != PCM || group.group != 4'd0)
      return;
    for (int output_index = 0; output_index < group.samples; output_index++) begin
      value = requantized(group.accumulator[output_index], group.mult, group.shift);
      samples_expected.push_back(sat16(value));
      if (value > 32767 || value < -32768) begin
        clipped_total++;
        past_limit++;
      end
      if (value == 32767 || value == -32768)
        at_limit++;
      clipped_before.push_back(clipped_total);
    end
  endtask

  function automatic int clipped_at(int position);
    if (position == 0) return 0;
    return clipped_before[position - 1];
  endfunction

  task automatic forget_expected();
    samples_expected.delete();
    clipped_before.delete();
    words_seen = 0;
    clipped_seen = 0;
    clipped_total = 0;
  endtask

  int cycle = 0;
  int reset_edges = 0;

  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // sample for sample: every word against sat16, and the count against the samples taken in so far
  always @(negedge clk) begin
    int taken;
    logic [63:0] word;

    if (checking && rst_n) begin
      if ($isunknown(pcm_clipped)) begin
        miss($sformatf("pcm_clipped is %b", pcm_clipped));
      end else begin
        clipped_seen += int'(pcm_clipped);
      end

      if (pcm_word_valid === 1'b1) begin
        for (int k = 0; k < 4; k++)
          word[16*k +: 16] = (4 * words_seen + k < samples_expected.size()) ? samples_expected[4 * words_seen + k] : 16'hxxxx;
        checks++;
        if (pcm_word !== word)
          miss($sformatf("pcm word %0d is %h, %h expected", words_seen, pcm_word, word));
        words_seen++;
      end

      taken = 4 * words_seen + int'(dut.pcm_fill);
      checks++;
      if (taken > samples_expected.size())
        miss($sformatf("%0d samples taken, %0d expected", taken, samples_expected.size()));
      else if (clipped_seen != clipped_at(taken))
        miss($sformatf("%0d clipped counted over the first %0d samples, %0d expected", clipped_seen, taken, clipped_at(taken)));
    end

    // the unit takes the reset at the edge after it falls
    if (checking && !rst_n && reset_edges > 0) begin
      checks++;
      if (pcm_clipped !== 3'd0 || pcm_word_valid !== 1'b0)
        miss($sformatf("pcm_clipped %b and pcm_word_valid %b in core reset", pcm_clipped, pcm_word_valid));
    end
  end

  // descriptors pushed while the fifo has room, each group drained back to back no earlier than two
  // cycles after its push
  task automatic run_groups(int stop_after = -1);
    int pushed = 0;
    int drained = 0;
    int push_cycle [$];
    int total;
    int group;

    total = groups.size();
    foreach (groups[i])
      expect_group(groups[i]);
    while (drained < total * CHAIN && drained != stop_after) begin
      @(negedge clk);
      group = drained / CHAIN;
      drain_valid = group < pushed && cycle >= push_cycle[group] + 2;
      if (drain_valid) begin
        for (int k = 0; k < 4; k++)
          drain_data[k] = groups[group].accumulator[4 * (drained % CHAIN) + k];
        drained++;
      end

      desc_valid = pushed < total && pushed - group < 4;
      if (desc_valid) begin
        desc_kind = groups[pushed].kind;
        desc_layer = groups[pushed].layer;
        desc_mult = groups[pushed].mult;
        desc_shift = groups[pushed].shift;
        desc_group = groups[pushed].group;
        desc_last_group = groups[pushed].last_group;
        desc_samples = 7'(groups[pushed].samples);
        // the low seven bits read as 60 samples if the count ignores the kind
        desc_out_addr = 10'h13c;
        push_cycle.push_back(cycle);
        pushed++;
      end
    end
    @(negedge clk);
    drain_valid = 1'b0;
    desc_valid = 1'b0;
    groups.delete();
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
  endtask

  task automatic add_group(logic [1:0] kind, int layer, logic [15:0] mult, logic [4:0] shift, int group,
                           bit last_group, int samples, logic [31:0] accumulator [64]);
    group_t entry;
    entry.kind = kind;
    entry.layer = 4'(layer);
    entry.mult = mult;
    entry.shift = shift;
    entry.group = 4'(group);
    entry.last_group = last_group;
    entry.samples = samples;
    entry.accumulator = accumulator;
    groups.push_back(entry);
  endtask

  task automatic register_access(logic [1:0] kind, logic [15:0] data, output logic [15:0] read_data);
    @(negedge clk);
    while (!req_ready)
      @(negedge clk);
    req_valid = 1'b1;
    req_kind = kind;
    req_addr = ADDR_CLIPPED;
    req_data = data;
    @(negedge clk);
    req_valid = 1'b0;
    read_data = 'x;
    if (kind == KIND_READ) begin
      while (resp_valid !== 1'b1)
        @(negedge clk);
      read_data = resp_data;
    end
  endtask

  task automatic check_counter(string name, int expected);
    logic [15:0] value;
    register_access(KIND_READ, 16'h0000, value);
    checks++;
    if (value !== 16'(expected))
      miss($sformatf("%s, CLIPPED_SAMPLES reads %0d, %0d expected", name, value, expected));
  endtask

  task automatic clear_counter();
    logic [15:0] ignored;
    register_access(KIND_WRITE, 16'h0000, ignored);
  endtask

  logic [31:0] accumulator [64];

  // pre-saturation targets on both sides of the int16 limits
  localparam int EDGE_COUNT = 16;
  localparam longint EDGES [EDGE_COUNT] = '{-32768, 32767, -32769, 32768, 0, 1, -1, 32766, -32767, 65535,
                                            -65536, 40000, -40000, 2147483647, -2147483648, 98304};

  initial begin
    int expected_count;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    for (int word = 0; word < 8; word++) begin
      @(negedge clk);
      hidden_write_valid = 1'b1;
      hidden_write_index = 3'(word);
    end
    @(negedge clk);
    hidden_write_valid = 1'b0;
    settle();
    checking = 1'b1;

    // unit multiplier, outputs at and just past -32768 and 32767, group 1 saturated and not a sample
    for (int i = 0; i < 64; i++)
      accumulator[i] = (i < EDGE_COUNT) ? 32'(EDGES[i]) : 32'($urandom_range(0, 131071) - 65536);
    add_group(PCM, 3, 16'd1, 5'd0, 0, 1'b0, 64, accumulator);
    for (int i = 0; i < 64; i++)
      accumulator[i] = ACC_MAX;
    add_group(PCM, 3, 16'd1, 5'd0, 1, 1'b1, 64, accumulator);
    run_groups();
    settle();

    // rounding decides the limit: mult -3, shift 2
    for (int i = 0; i < 64; i++)
      accumulator[i] = 32'(-(EDGES[i % 4] * 4) / 3 + longint'(i / 4 % 7) - 3);
    add_group(PCM, 3, 16'hfffd, 5'd2, 0, 1'b1, 64, accumulator);
    run_groups();
    settle();

    // the widest product, mult -32768 and shift 31
    for (int i = 0; i < 64; i++) begin
      case (i % 4)
        0: accumulator[i] = ACC_MIN;
        1: accumulator[i] = ACC_MAX;
        2: accumulator[i] = ACC_MIN + 32'd1;
        default: accumulator[i] = $urandom();
      endcase
    end
    add_group(PCM, 3, 16'h8000, 5'd31, 0, 1'b1, 64, accumulator);
    run_groups();
    settle();

    // five samples a step, so that words straddle steps, with saturated outputs past the samples
    for (int step = 0; step < 8; step++) begin
      for (int i = 0; i < 64; i++)
        accumulator[i] = (i < 5) ? ((step + i) % 3 == 0 ? ACC_MAX : 32'($urandom_range(0, 4000)) - 32'd2000) : ACC_MIN;
      add_group(PCM, 3, 16'h7fff, 5'd16, 0, 1'b1, 5, accumulator);
    end
    run_groups();
    settle();

    // int8 saturation in act and gru layers, and int16 limits crossed there too
    for (int i = 0; i < 64; i++)
      accumulator[i] = (i % 2 == 0) ? ACC_MAX : ACC_MIN;
    for (int group = 0; group < 4; group++)
      add_group(ACT, 1, 16'd1, 5'd0, group, group == 3, 64, accumulator);
    run_groups();
    settle();
    for (int group = 0; group < 2; group++)
      add_group(GRU, 2, 16'd1, 5'd0, group, group == 1, 64, accumulator);
    run_groups();
    settle();
    check_counter("boundary layers", clipped_total);

    // a frame that clips every sample, ten steps of 64
    clear_counter();
    forget_expected();
    for (int step = 0; step < 10; step++) begin
      for (int i = 0; i < 64; i++)
        accumulator[i] = (i % 3 == 0) ? ACC_MIN : ACC_MAX;
      add_group(PCM, 3, 16'd1, 5'd0, 0, 1'b1, 64, accumulator);
    end
    run_groups();
    settle();
    checks++;
    if (words_seen != 160)
      miss($sformatf("%0d words of the clipped frame, 160 expected", words_seen));
    check_counter("640 clipped samples", 640);

    // core reset with clipped samples in every stage, then a read in the first cycle after it ends
    forget_expected();
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < 64; i++)
        accumulator[i] = ACC_MAX;
      add_group(PCM, 3, 16'd1, 5'd0, 0, 1'b1, 64, accumulator);
    end
    run_groups(20);
    rst_n = 1'b0;
    repeat (140) @(negedge clk);
    forget_expected();
    rst_n = 1'b1;
    req_valid = 1'b1;
    req_kind = KIND_READ;
    req_addr = ADDR_CLIPPED;
    @(negedge clk);
    req_valid = 1'b0;
    while (resp_valid !== 1'b1)
      @(negedge clk);
    checks++;
    if (resp_data !== 16'h0000)
      miss($sformatf("read in the first cycle after core reset is %0d", resp_data));
    settle();
    check_counter("after core reset", 0);

    // first frame after the reset
    for (int i = 0; i < 64; i++)
      accumulator[i] = (i < 7) ? ACC_MAX : 32'd0;
    add_group(PCM, 3, 16'd1, 5'd0, 0, 1'b1, 64, accumulator);
    run_groups();
    settle();
    check_counter("first frame after core reset", 7);

    checks++;
    if (words_seen * 4 != samples_expected.size())
      miss($sformatf("%0d words seen, %0d expected", words_seen, samples_expected.size() / 4));

    if (failures == 0) begin
      $display("clipped_review_post: PASS, %0d checks, %0d samples past the int16 limits and %0d exactly at them",
               checks, past_limit, at_limit);
      $finish;
    end
    $fatal(1, "clipped_review_post: FAIL, %0d of %0d checks missed", failures, checks);
  end

  initial begin
    #100_000_000;
    $fatal(1, "clipped_review_post: FAIL, watchdog");
  end

endmodule
