`timescale 1ns/1ps

module staging_break_tb;

  localparam logic [15:0] ADDR_WEIGHT_STAGE = 16'h0200;
  localparam logic [15:0] ADDR_WEIGHT_COMMIT = 16'h0220;
  localparam logic [15:0] ADDR_CB_STAGE = 16'h0240;
  localparam logic [15:0] ADDR_CB_COMMIT = 16'h0250;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic req_valid = 1'b0;
  logic [1:0] req_kind = 2'd0;
  logic [15:0] req_addr = '0;
  logic [15:0] req_data = '0;
  wire req_ready;
  wire wrow_write_valid;
  wire cb_write_valid;

  ncd_registers dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_ready       (req_ready),
    .resp_ready      (1'b1),
    .frame_busy      (1'b0),
    .frame_done      (1'b0),
    .frame_error     (1'b0),
    .frame_overrun   (1'b0),
    .wrow_write_valid(wrow_write_valid),
    .cb_write_valid  (cb_write_valid)
  );

  always #0.5 clk = ~clk;

  task automatic write_word(input logic [15:0] address, input logic [15:0] data);
    @(negedge clk);
    while (!req_ready)
      @(negedge clk);
    req_valid = 1'b1;
    req_kind = 2'd0;
    req_addr = address;
    req_data = data;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  bit codebook;

  initial begin
    codebook = $test$plusargs("codebook");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (codebook) begin
      for (int i = 0; i < 16; i++)
        write_word(ADDR_CB_STAGE + 16'(i), 16'(i * 16'h0301));
    end else begin
      for (int i = 0; i < 32; i++)
        write_word(ADDR_WEIGHT_STAGE + 16'(i), 16'(i * 16'h0101));
    end

    // scan shift clocks every staging word, so the row or entry changes in the cycles before its commit
    if (!$test$plusargs("keep_staging"))
      scan_en = 1'b1;
    if (codebook) begin
      write_word(ADDR_CB_COMMIT, 16'h0205);
      wait (cb_write_valid);
    end else begin
      write_word(ADDR_WEIGHT_COMMIT, 16'd5);
      wait (wrow_write_valid);
    end
    repeat (3) @(negedge clk);
    scan_en = 1'b0;

    repeat (5) @(negedge clk);
    $display("staging_break: end of run, scan_en %s during the %s commit", $test$plusargs("keep_staging") ? "low" : "high",
             codebook ? "codebook" : "weight");
    $finish;
  end

endmodule
