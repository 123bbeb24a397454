`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int RING_HALF_PS = 2500;
  localparam int PCM_HALF_PS = 1000;

  // four times the specification's minimum reset of 100 ns
  localparam int RESET_PS = 400_000;

  // synchronizer release and the flush handshakes between domains take about 30 ns
  localparam int SETTLE_PS = 200_000;

  localparam int RING_CHECK_CYCLES = 400;
  localparam int MIN_CHECK_CYCLES = 300;
  localparam int WATCHDOG_PS = 5_000_000;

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

  // clocks

  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #RING_HALF_PS ring_clk = ~ring_clk;

  always #PCM_HALF_PS pcm_clk = ~pcm_clk;

  // checks, once per output at its first unknown cycle

  bit checking = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int pcm_cycles = 0;
  bit reported[string];

  function automatic void report_unknown(string name);
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("reset_x: %s is unknown at %t", name, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid");
      if ($isunknown(ring_out_start)) report_unknown("ring_out_start");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report_unknown("ring_out_data");
    end
  end

  always @(negedge pcm_clk) begin
    if (checking) begin
      pcm_cycles++;
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid");
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_unknown("m_axis_tdata");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tid)) report_unknown("m_axis_tid");
    end
  end

  // sequence

  initial begin
    $timeformat(-9, 3, " ns", 0);

    #RESET_PS;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pcm_rst_n = 1'b1;

    #SETTLE_PS;
    checking <= 1'b1;
    wait (ring_cycles == RING_CHECK_CYCLES);
    checking <= 1'b0;

    if (core_cycles < MIN_CHECK_CYCLES || pcm_cycles < MIN_CHECK_CYCLES) begin
      $fatal(1, "reset_x: a clock stopped, %0d core, %0d ring, %0d pcm cycles checked",
             core_cycles, ring_cycles, pcm_cycles);
    end
    if (reported.size() != 0) begin
      string names;
      names = "";
      foreach (reported[name]) names = {names, " ", name};
      $fatal(1, "reset_x: FAIL, unknown after reset:%s", names);
    end
    $display("reset_x: PASS, control outputs known in %0d core, %0d ring and %0d pcm cycles after reset",
             core_cycles, ring_cycles, pcm_cycles);
    $finish;
  end

  initial begin
    #WATCHDOG_PS;
    $fatal(1, "reset_x: watchdog, no result by %t", $realtime);
  end

endmodule
