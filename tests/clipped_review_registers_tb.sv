`timescale 1ps/1ps

module clipped_review_registers_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] STATE_EXEC = 2'd1;

  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FRAMES_DONE = 16'h0005;
  localparam logic [15:0] ADDR_LATENT_ADDR = 16'h0009;
  localparam logic [15:0] ADDR_CLIPPED = 16'h000A;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [1:0] req_kind = '0;
  logic [15:0] req_addr = '0;
  logic [15:0] req_data = '0;
  logic frame_busy = 1'b0;
  logic frame_done = 1'b0;
  logic [2:0] pcm_clipped = '0;
  wire req_ready;
  wire resp_valid;
  wire [15:0] resp_data;
  wire resp_error;

  ncd_registers dut (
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
    .resp_error   (resp_error),
    .resp_ready   (1'b1),
    .frame_busy   (frame_busy),
    .frame_done   (frame_done),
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

  task automatic check(string name, logic [15:0] seen, logic [15:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("clipped_review_registers: MISS %s, read %h, %h expected", name, seen, expected);
    end
  endtask

  // one request, with the increment of the cycle before, of the execute cycle and of the cycle after
  task automatic request(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data,
                         input logic [2:0] earlier, input logic [2:0] during, input logic [2:0] later,
                         output logic [15:0] read_data);
    @(negedge clk);
    while (!req_ready)
      @(negedge clk);
    req_valid = 1'b1;
    req_kind = kind;
    req_addr = address;
    req_data = data;
    pcm_clipped = earlier;

    @(negedge clk);
    req_valid = 1'b0;
    pcm_clipped = during;
    if (dut.state !== STATE_EXEC)
      $fatal(1, "clipped_review_registers: request to %h not in its execute cycle", address);

    @(negedge clk);
    pcm_clipped = later;

    @(negedge clk);
    pcm_clipped = '0;
    read_data = 'x;
    if (kind == KIND_READ) begin
      while (resp_valid !== 1'b1)
        @(negedge clk);
      read_data = resp_data;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data,
                                input logic [2:0] earlier = 0, input logic [2:0] during = 0,
                                input logic [2:0] later = 0);
    logic [15:0] ignored;
    request(KIND_WRITE, address, data, earlier, during, later, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [15:0] data,
                               input logic [2:0] during = 0);
    request(KIND_READ, address, 16'h0000, 3'd0, during, 3'd0, data);
  endtask

  task automatic feed(input logic [2:0] clipped, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      pcm_clipped = clipped;
    end
    @(negedge clk);
    pcm_clipped = '0;
  endtask

  task automatic clear_counter();
    write_register(ADDR_CLIPPED, 16'h1234);
  endtask

  logic [15:0] value;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // reset value
    read_register(ADDR_CLIPPED, value);
    check("reset value", value, 16'h0000);

    // a frame that clips every sample, 160 cycles of four
    feed(3'd4, 160);
    read_register(ADDR_CLIPPED, value);
    check("640 clipped samples", value, 16'd640);

    // write meets an increment of 1 to 4
    for (int count = 1; count <= 4; count++) begin
      feed(3'd3, 5);
      write_register(ADDR_CLIPPED, 16'hffff, 3'd0, 3'(count), 3'd0);
      read_register(ADDR_CLIPPED, value);
      check($sformatf("write meets +%0d", count), value, 16'h0000);
    end

    // increments in the cycles next to the write
    for (int count = 1; count <= 4; count++) begin
      feed(3'd2, 7);
      write_register(ADDR_CLIPPED, 16'h0000, 3'(count), 3'd0, 3'd0);
      read_register(ADDR_CLIPPED, value);
      check($sformatf("+%0d the cycle before the write", count), value, 16'h0000);
      feed(3'd2, 7);
      write_register(ADDR_CLIPPED, 16'h0000, 3'd0, 3'd0, 3'(count));
      read_register(ADDR_CLIPPED, value);
      check($sformatf("+%0d the cycle after the write", count), value, 16'(count));
    end

    // read meets an increment of 1 to 4
    clear_counter();
    feed(3'd1, 100);
    for (int count = 1; count <= 4; count++) begin
      logic [15:0] previous;
      read_register(ADDR_CLIPPED, previous);
      read_register(ADDR_CLIPPED, value, 3'(count));
      check($sformatf("read meets +%0d", count), value, previous);
      read_register(ADDR_CLIPPED, value);
      check($sformatf("read after +%0d", count), value, previous + 16'(count));
    end

    // wrap at 16 bits, 65,532 after the clear, then +1 and +4
    clear_counter();
    feed(3'd4, 16383);
    feed(3'd1, 1);
    read_register(ADDR_CLIPPED, value, 3'd4);
    check("read at 0xfffd meets +4", value, 16'hfffd);
    read_register(ADDR_CLIPPED, value);
    check("wrap to 0x0001", value, 16'h0001);

    // never refused while running, and only its own address clears it
    clear_counter();
    frame_busy = 1'b1;
    write_register(ADDR_CONTROL, 16'h0001);
    feed(3'd2, 10);
    write_register(ADDR_LATENT_ADDR, 16'h0000);
    write_register(ADDR_FRAMES_DONE, 16'h0000);
    write_register(16'h000B, 16'h0000);
    write_register(16'h001A, 16'h0000);
    write_register(16'h010A, 16'h0000);
    read_register(ADDR_CLIPPED, value);
    check("other writes keep the count", value, 16'd20);
    read_register(ADDR_STATUS, value);
    check("refused write of LATENT_ADDR sets REFUSED", value & 16'h0004, 16'h0004);
    write_register(ADDR_STATUS, 16'h0004);
    write_register(ADDR_CLIPPED, 16'h0000);
    read_register(ADDR_STATUS, value);
    check("clear while running is not refused", value & 16'h0004, 16'h0000);
    read_register(ADDR_CLIPPED, value);
    check("clear while running", value, 16'h0000);

    // the counter and FRAMES_DONE keep their own clears
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    feed(3'd3, 2);
    write_register(ADDR_CLIPPED, 16'h0000);
    read_register(ADDR_FRAMES_DONE, value);
    check("clear of the counter keeps FRAMES_DONE", value, 16'd1);
    feed(3'd3, 2);
    write_register(ADDR_FRAMES_DONE, 16'h0000);
    read_register(ADDR_CLIPPED, value);
    check("clear of FRAMES_DONE keeps the counter", value, 16'd6);
    write_register(ADDR_CONTROL, 16'h0000);
    frame_busy = 1'b0;

    // core reset in mid-count, then a read in the first cycle after it ends
    feed(3'd3, 50);
    @(negedge clk);
    pcm_clipped = 3'd4;
    rst_n = 1'b0;
    repeat (140) @(negedge clk);
    pcm_clipped = '0;
    rst_n = 1'b1;
    req_valid = 1'b1;
    req_kind = KIND_READ;
    req_addr = ADDR_CLIPPED;
    @(negedge clk);
    req_valid = 1'b0;
    while (resp_valid !== 1'b1)
      @(negedge clk);
    check("read in the first cycle after core reset", resp_data, 16'h0000);
    feed(3'd2, 1);
    read_register(ADDR_CLIPPED, value);
    check("count after core reset", value, 16'd2);

    if (failures == 0) begin
      $display("clipped_review_registers: PASS, %0d checks", checks);
      $finish;
    end
    $fatal(1, "clipped_review_registers: FAIL, %0d of %0d checks missed", failures, checks);
  end

  initial begin
    #100_000_000;
    $fatal(1, "clipped_review_registers: FAIL, watchdog");
  end

endmodule
