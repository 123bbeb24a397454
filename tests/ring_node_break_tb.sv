`timescale 1ps/1ps

module ring_node_break_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int RING_HALF_PS = 2500;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] OTHER_NODE = 4'd2;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_start;
  wire req_valid;
  wire [1:0] req_kind;
  wire [15:0] req_addr;
  wire [15:0] req_data;
  logic req_ready = 1'b1;
  logic resp_valid = 1'b0;
  logic resp_kind = 1'b0;
  logic [15:0] resp_data = '0;
  logic resp_error = 1'b0;
  wire resp_ready;

  ncd_ring_node #(
    .RING_NODE(NODE)
  ) dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (1'b0),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .resp_valid    (resp_valid),
    .resp_kind     (resp_kind),
    .resp_data     (resp_data),
    .resp_error    (resp_error),
    .resp_ready    (resp_ready)
  );

  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #RING_HALF_PS ring_clk = ~ring_clk;

  // register port model: writes land in a table, reads and end markers are answered in order
  logic [15:0] registers [logic [15:0]];
  logic [16:0] answers [$];
  bit core_answers = 1'b1;
  bit reset_done = 1'b0;

  always @(posedge core_clk) begin
    if (reset_done && core_rst_n && req_valid === 1'b1 && req_ready) begin
      case (req_kind)
        KIND_WRITE: registers[req_addr] = req_data;
        KIND_READ: answers.push_back({1'b0, registers.exists(req_addr) ? registers[req_addr] : 16'h0000});
        KIND_END: answers.push_back({1'b1, 16'h0000});
        default: $fatal(1, "ring_node_break: request kind %0d", req_kind);
      endcase
    end
    if (core_answers && resp_valid && resp_ready === 1'b1) answers.pop_front();
  end

  always @(negedge core_clk) begin
    if (core_answers) begin
      resp_valid = answers.size() != 0;
      resp_kind = answers.size() != 0 ? answers[0][16] : 1'b0;
      resp_data = answers.size() != 0 ? answers[0][15:0] : 16'h0000;
    end
  end

  // ring master
  task automatic send(logic [15:0] words[$]);
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = i == 0;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic expect_message(logic [15:0] words[$], string what);
    @(posedge ring_clk);
    while (ring_out_start !== 1'b1)
      @(posedge ring_clk);
    foreach (words[i]) begin
      if (ring_out_valid !== 1'b1 || ring_out_start !== (i == 0) || ring_out_data !== words[i])
        $fatal(1, "ring_node_break: %s word %0d is %h valid %b start %b, %h expected", what, i,
               ring_out_data, ring_out_valid, ring_out_start, words[i]);
      @(posedge ring_clk);
    end
    if (ring_out_valid !== 1'b0) $fatal(1, "ring_node_break: %s is longer than %0d words", what, words.size());
  endtask

  function automatic logic [15:0] header(logic [1:0] op, logic [3:0] node, int len);
    return {op, node, 1'b0, 3'b000, 6'(len)};
  endfunction

  function automatic logic [15:0] data_word(int i);
    return 16'h3a00 + 16'(i * 7);
  endfunction

  task automatic reset_node();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (20) @(negedge ring_clk);
  endtask

  // one request at a time, each answered before the next
  task automatic keep_rules();
    logic [15:0] request[$];
    logic [15:0] response[$];

    request = {header(OP_WRITE, NODE, 6), 16'h0140};
    for (int i = 0; i < 6; i++) request.push_back(data_word(i));
    fork
      send(request);
      expect_message({header(OP_RESPONSE, NODE, 6), 16'h0140}, "write response");
    join

    request = {header(OP_READ, NODE, 6), 16'h0140};
    response = {header(OP_RESPONSE, NODE, 6), 16'h0140};
    for (int i = 0; i < 6; i++) response.push_back(data_word(i));
    fork
      send(request);
      expect_message(response, "read response");
    join

    request = {header(OP_READ, OTHER_NODE, 3), 16'h0033};
    fork
      send(request);
      expect_message(request, "forwarded request");
    join
  endtask

  string mode;

  initial begin
    logic [15:0] request[$];

    if (!$value$plusargs("mode=%s", mode)) mode = "control";

    if (mode == "before_reset") begin
      // mixed requests and foreign traffic with a stalled register port
      ring_rst_n = 1'b1;
      core_rst_n = 1'b1;
      req_ready = 1'b0;
      core_answers = 1'b0;
      resp_valid = 1'b1;
      for (int i = 0; i < 12; i++) begin
        request = {header(i % 3 == 0 ? OP_WRITE : OP_READ, i % 2 == 0 ? NODE : OTHER_NODE, 40), 16'(i)};
        for (int j = 0; j < 40; j++) request.push_back(data_word(j));
        send(request);
      end
      resp_valid = 1'b0;
      req_ready = 1'b1;
      core_answers = 1'b1;
      reset_node();
      keep_rules();
    end else begin
      reset_node();
      if (mode == "control") begin
        keep_rules();
      end else if (mode == "request_full") begin
        // a long write while the register port never takes a request
        req_ready = 1'b0;
        request = {header(OP_WRITE, NODE, 40), 16'h0140};
        for (int i = 0; i < 40; i++) request.push_back(data_word(i));
        send(request);
      end else if (mode == "forward_busy") begin
        // foreign traffic sent into a response
        request = {header(OP_READ, NODE, 8), 16'h0140};
        send(request);
        @(posedge ring_clk);
        while (ring_out_start !== 1'b1)
          @(posedge ring_clk);
        send({header(OP_READ, OTHER_NODE, 2), 16'h0033});
      end else if (mode == "early_response") begin
        // the node's own guard forced open while no answer has arrived
        req_ready = 1'b0;
        send({header(OP_READ, NODE, 4), 16'h0140});
        repeat (4) @(negedge ring_clk);
        force dut.tx_ready = 1'b1;
        @(negedge ring_clk);
        release dut.tx_ready;
        repeat (8) @(negedge ring_clk);
      end else if (mode == "response_full") begin
        // the node's own guard forced open while the register port answers without requests
        core_answers = 1'b0;
        force dut.response_room = 1'b1;
        for (int i = 0; i < 70; i++) begin
          @(negedge core_clk);
          resp_valid = 1'b1;
          resp_kind = 1'b0;
          resp_data = data_word(i);
        end
        @(negedge core_clk);
        resp_valid = 1'b0;
        release dut.response_room;
      end else begin
        $fatal(1, "ring_node_break: unknown mode %s", mode);
      end
    end

    repeat (8) @(negedge ring_clk);
    $display("ring_node_break: end of run, mode %s", mode);
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "ring_node_break: watchdog, mode %s", mode);
  end

endmodule
