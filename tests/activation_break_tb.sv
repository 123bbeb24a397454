`timescale 1ps/1ps

module activation_break_tb;

  localparam int CORE_HIGH_PS = 345;
  localparam int CORE_LOW_PS = 344;
  localparam int WRITES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic issue_valid = 1'b0;
  logic [9:0] issue_act_addr = '0;
  logic [2:0] issue_act_byte = '0;
  logic issue_act_fetch = 1'b0;
  logic post_write_valid = 1'b0;
  logic [9:0] post_write_addr = '0;
  logic [63:0] post_write_data = '0;
  logic post_write_commit = 1'b0;
  logic [3:0] post_write_layer = '0;
  wire commit_valid;
  wire [3:0] commit_layer;
  logic ctl_write_valid = 1'b0;
  logic [9:0] ctl_write_addr = '0;
  logic [63:0] ctl_write_data = '0;
  logic ctl_read_valid = 1'b0;
  logic [9:0] ctl_read_addr = '0;
  wire [63:0] ctl_read_data;
  wire ctl_read_data_valid;
  wire [63:0] act_group;

  ncd_activation dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_act_addr     (issue_act_addr),
    .issue_act_byte     (issue_act_byte),
    .issue_act_fetch    (issue_act_fetch),
    .post_write_valid   (post_write_valid),
    .post_write_addr    (post_write_addr),
    .post_write_data    (post_write_data),
    .post_write_commit  (post_write_commit),
    .post_write_layer   (post_write_layer),
    .commit_valid       (commit_valid),
    .commit_layer       (commit_layer),
    .ctl_write_valid    (ctl_write_valid),
    .ctl_write_addr     (ctl_write_addr),
    .ctl_write_data     (ctl_write_data),
    .ctl_read_valid     (ctl_read_valid),
    .ctl_read_addr      (ctl_read_addr),
    .ctl_read_data      (ctl_read_data),
    .ctl_read_data_valid(ctl_read_data_valid),
    .act_group          (act_group)
  );

  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  function automatic logic [9:0] write_address(int i);
    return 10'((i % 4) * 256 + 16 + i);
  endfunction

  function automatic logic [63:0] write_word(int i);
    return {32'hac71_0000 + 32'(i), 32'(i) * 32'h0101_0101};
  endfunction

  int commits = 0;

  always @(posedge clk) begin
    if (rst_n && commit_valid === 1'b1) commits++;
  end

  // writes every second cycle and a fetch one cycle in eight
  task automatic keep_rules();
    commits = 0;
    for (int i = 0; i < WRITES; i++) begin
      @(negedge clk);
      post_write_valid = 1'b1;
      post_write_addr = write_address(i);
      post_write_data = write_word(i);
      post_write_commit = 1'b1;
      post_write_layer = 4'(i);
      issue_valid = (i % 4) == 0;
      issue_act_fetch = (i % 4) == 0;
      issue_act_addr = write_address(i);
      @(negedge clk);
      post_write_valid = 1'b0;
      issue_valid = 1'b0;
      issue_act_fetch = 1'b0;
    end
    repeat (8) @(negedge clk);
    if (commits != WRITES) $fatal(1, "activation_break: %0d of %0d writes committed", commits, WRITES);

    for (int i = 0; i < WRITES; i++) begin
      @(negedge clk);
      ctl_read_valid = 1'b1;
      ctl_read_addr = write_address(i);
      @(negedge clk);
      ctl_read_valid = 1'b0;
      wait (ctl_read_data_valid === 1'b1);
      if (ctl_read_data !== write_word(i))
        $fatal(1, "activation_break: word %0d reads %h, %h was written", i, ctl_read_data, write_word(i));
      @(negedge clk);
    end
  endtask

  // a write every cycle into the macro that is fetched every cycle, so the queue cannot drain
  task automatic break_rules(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      post_write_valid = 1'b1;
      post_write_addr = 10'(i);
      post_write_data = write_word(i);
      issue_valid = 1'b1;
      issue_act_fetch = 1'b1;
      issue_act_addr = 10'(i);
    end
    @(negedge clk);
    post_write_valid = 1'b0;
    issue_valid = 1'b0;
    issue_act_fetch = 1'b0;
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
      break_rules(16);
      reset_unit();
      keep_rules();
    end else begin
      reset_unit();
      if (mode == "queue_overflow") break_rules(6);
      else if (mode == "control") keep_rules();
      else $fatal(1, "activation_break: unknown mode %s", mode);
    end

    repeat (4) @(negedge clk);
    $display("activation_break: end of run, mode %s", mode);
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "activation_break: watchdog, mode %s", mode);
  end

endmodule
