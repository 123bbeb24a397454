module ncd_async_fifo #(
  parameter int WIDTH     = 18,
  parameter int ADDR_BITS = 3
) (
  input  logic                 wclk,
  input  logic                 wrst_n,
  input  logic                 wclear,
  input  logic                 wen,
  input  logic [WIDTH-1:0]     wdata,
  output logic [ADDR_BITS:0]   wused,

  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic                 rclear,
  input  logic                 ren,
  output logic [WIDTH-1:0]     rdata,
  output logic [ADDR_BITS:0]   ravail
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   mem [DEPTH];

  logic [ADDR_BITS:0] wbin;
  logic [ADDR_BITS:0] wgray;
  logic [ADDR_BITS:0] wbin_next;
  logic [ADDR_BITS:0] rgray_sync;
  logic [ADDR_BITS:0] rgray_late;
  logic [ADDR_BITS:0] rgray_seen;
  logic [ADDR_BITS:0] rbin_seen;

  logic [ADDR_BITS:0] rbin;
  logic [ADDR_BITS:0] rgray;
  logic [ADDR_BITS:0] rbin_next;
  logic [ADDR_BITS:0] wgray_sync;
  logic [ADDR_BITS:0] wgray_late;
  logic [ADDR_BITS:0] wgray_seen;
  logic [ADDR_BITS:0] wbin_seen;

  // write side
  assign wbin_next = wbin + 1'b1;

  always_ff @(posedge wclk) begin
    if (!wrst_n || wclear) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (wen) begin
      wbin  <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen) begin
      mem[wbin[ADDR_BITS-1:0]] <= wdata;
    end
  end

  // read pointer view, held two cycles behind the flush controls
  ncd_synchronizer #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rgray_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    (rgray),
    .q    (rgray_sync)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      rgray_late <= '0;
      rgray_seen <= '0;
    end else begin
      rgray_late <= rgray_sync;
      rgray_seen <= rgray_late;
    end
  end

  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      rbin_seen[i] = ^(rgray_seen >> i);
    end
  end

  assign wused = wbin - rbin_seen;

  // read side
  assign rbin_next = rbin + 1'b1;

  always_ff @(posedge rclk) begin
    if (!rrst_n || rclear) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (ren) begin
      rbin  <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  assign rdata = mem[rbin[ADDR_BITS-1:0]];

  ncd_synchronizer #(
    .WIDTH(ADDR_BITS + 1)
  ) u_wgray_sync (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    (wgray),
    .q    (wgray_sync)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      wgray_late <= '0;
      wgray_seen <= '0;
    end else begin
      wgray_late <= wgray_sync;
      wgray_seen <= wgray_late;
    end
  end

  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      wbin_seen[i] = ^(wgray_seen >> i);
    end
  end

  assign ravail = wbin_seen - rbin;

endmodule
