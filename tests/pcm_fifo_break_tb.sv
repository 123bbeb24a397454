`timescale 1ps/1ps

module pcm_fifo_break_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int PCM_HALF_PS = 1000;
  localparam int PACKET_WORDS = 160;
  localparam int FRAMES = 3;

  logic core_clk = 1'b0;
  logic pcm_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pcm_rst_n = 1'b0;
  logic pcm_word_valid = 1'b0;
  logic [63:0] pcm_word = '0;
  logic frame_start = 1'b0;
  logic [5:0] frame_call = '0;
  wire [7:0] pcm_credit_words;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [5:0] m_axis_tid;
  logic m_axis_tready = 1'b0;

  ncd_pcm_fifo dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pcm_clk         (pcm_clk),
    .pcm_rst_n       (pcm_rst_n),
    .test_mode       (1'b0),
    .pcm_word_valid  (pcm_word_valid),
    .pcm_word        (pcm_word),
    .frame_start     (frame_start),
    .frame_call      (frame_call),
    .pcm_credit_words(pcm_credit_words),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tready   (m_axis_tready)
  );

  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #PCM_HALF_PS pcm_clk = ~pcm_clk;

  function automatic logic [63:0] sample_word(int frame, int index);
    return {16'h5c0d, 16'(frame), 32'(index) * 32'h0001_0003};
  endfunction

  function automatic logic [5:0] frame_call_of(int frame);
    return 6'(frame * 5 + 3);
  endfunction

  // packet check on the stream side
  int packets = 0;
  int words = 0;
  bit checking = 1'b0;

  always @(posedge pcm_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (m_axis_tdata !== sample_word(packets, words) || m_axis_tid !== frame_call_of(packets)
          || m_axis_tlast !== (words == PACKET_WORDS - 1))
        $fatal(1, "pcm_fifo_break: packet %0d word %0d is %h id %0d last %b", packets, words,
               m_axis_tdata, m_axis_tid, m_axis_tlast);
      words++;
      if (words == PACKET_WORDS) begin
        words = 0;
        packets++;
      end
    end
  end

  // a stall one cycle in five on the stream side
  int pcm_cycle = 0;

  always @(negedge pcm_clk) begin
    pcm_cycle++;
    if (checking) m_axis_tready = (pcm_cycle % 5) != 0;
  end

  task automatic reset_fifo();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    pcm_rst_n = 1'b0;
    #100_000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    pcm_rst_n = 1'b1;
  endtask

  task automatic wait_credit();
    @(negedge core_clk);
    while (pcm_credit_words == 8'd0)
      @(negedge core_clk);
  endtask

  task automatic start_frame(int frame);
    @(negedge core_clk);
    frame_start = 1'b1;
    frame_call = frame_call_of(frame);
    @(negedge core_clk);
    frame_start = 1'b0;
  endtask

  // frames of one packet each, a word only against a credit
  task automatic keep_rules();
    packets = 0;
    words = 0;
    checking = 1'b1;
    wait_credit();
    for (int frame = 0; frame < FRAMES; frame++) begin
      start_frame(frame);
      for (int index = 0; index < PACKET_WORDS; index++) begin
        wait_credit();
        pcm_word_valid = 1'b1;
        pcm_word = sample_word(frame, index);
        @(negedge core_clk);
        pcm_word_valid = 1'b0;
      end
    end
    wait (packets == FRAMES);
    checking = 1'b0;
  endtask

  // words pushed without credit while the stream side is stalled
  task automatic overflow(int count);
    m_axis_tready = 1'b0;
    start_frame(0);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      pcm_word_valid = 1'b1;
      pcm_word = sample_word(0, index);
    end
    @(negedge core_clk);
    pcm_word_valid = 1'b0;
  endtask

  // frames of one word each, so descriptors queue behind a packet that cannot end
  task automatic short_frames(int count);
    m_axis_tready = 1'b0;
    for (int frame = 0; frame < count; frame++) begin
      start_frame(frame);
      @(negedge core_clk);
      pcm_word_valid = 1'b1;
      pcm_word = sample_word(frame, 0);
      @(negedge core_clk);
      pcm_word_valid = 1'b0;
      repeat (40) @(negedge core_clk);
    end
  endtask

  // every kind of misuse at once, with frame starts between words
  task automatic misuse(int cycles);
    m_axis_tready = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      frame_start = (cycle % 8) == 0;
      frame_call = 6'(cycle);
      pcm_word_valid = (cycle % 8) != 0;
      pcm_word = sample_word(0, cycle);
    end
    @(negedge core_clk);
    frame_start = 1'b0;
    pcm_word_valid = 1'b0;
  endtask

  string mode;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "control";

    if (mode == "before_reset") begin
      core_rst_n = 1'b1;
      pcm_rst_n = 1'b1;
      misuse(200);
      reset_fifo();
      keep_rules();
    end else begin
      reset_fifo();
      if (mode == "control") begin
        keep_rules();
      end else if (mode == "write_closed") begin
        // a word before the flush handshake after reset has opened the write side
        @(negedge core_clk);
        pcm_word_valid = 1'b1;
        @(negedge core_clk);
        pcm_word_valid = 1'b0;
      end else if (mode == "overflow") begin
        wait_credit();
        overflow(80);
      end else if (mode == "descriptors") begin
        wait_credit();
        short_frames(4);
      end else begin
        $fatal(1, "pcm_fifo_break: unknown mode %s", mode);
      end
    end

    repeat (8) @(negedge core_clk);
    $display("pcm_fifo_break: end of run, mode %s", mode);
    $finish;
  end

  initial begin
    #5_000_000;
    $fatal(1, "pcm_fifo_break: watchdog, mode %s", mode);
  end

endmodule
