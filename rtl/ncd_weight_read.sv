module ncd_weight_read #(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               issue_valid,
  input  logic [10:0]        issue_weight_row,
  input  logic               wrow_write_valid,
  input  logic [10:0]        wrow_write_row,
  input  logic [511:0]       wrow_write_data,
  output logic [LANES*8-1:0] weight_group
);

  localparam int GROUPS = LANES / 8;

  // macros, pair p is macro 2p (lanes 0 to 31) and 2p+1 (lanes 32 to 63)
  logic [7:0]   macro_addr;
  logic [255:0] macro_rdata [16];

  assign macro_addr = wrow_write_valid ? wrow_write_row[7:0] : issue_weight_row[7:0];

  for (genvar m = 0; m < 16; m++) begin : gen_macro
    localparam int PAIR = m / 2;
    localparam int HALF = m % 2;
    logic enable;

    assign enable = (issue_valid & (issue_weight_row[10:8] == 3'(PAIR)))
                  | (wrow_write_valid & (wrow_write_row[10:8] == 3'(PAIR)));

    ncd_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (enable),
      .we   (wrow_write_valid),
      .addr (macro_addr),
      .wdata(wrow_write_data[256*HALF +: 256]),
      .rdata(macro_rdata[m])
    );
  end

  // channel select, edges 1 and 2, replicated per group and per lane
  logic [1:0] channel_1 [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_channel
    always_ff @(posedge clk) begin
      channel_1[g] <= issue_weight_row[10:9];
    end
  end

  // per lane: pair select (edge 1), pair registers (edge 2), row register (edge 3)
  // each select flop drives the eight bits of one lane
  logic [7:0] row_lane [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int ROW = l / 32;
    localparam int BYTE = l % 32;
    logic [3:0] pair_select;
    logic [1:0] channel_select;
    logic [7:0] pair_lane [4];

    always_ff @(posedge clk) begin
      pair_select <= {4{issue_weight_row[8]}};
      channel_select <= channel_1[l / 8];
    end

    // channel c faces macros of pairs 2c and 2c+1 in this row
    for (genvar c = 0; c < 4; c++) begin : gen_pair
      always_ff @(posedge clk) begin
        pair_lane[c] <= pair_select[c] ? macro_rdata[4*c + 2 + ROW][8*BYTE +: 8]
                                       : macro_rdata[4*c + ROW][8*BYTE +: 8];
      end
    end

    always_ff @(posedge clk) begin
      row_lane[l] <= pair_lane[channel_select];
    end
  end

  // group registers, edge 4
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    for (genvar i = 0; i < 8; i++) begin : gen_byte
      always_ff @(posedge clk) begin
        weight_group[64*g + 8*i +: 8] <= row_lane[8*g + i];
      end
    end
  end

endmodule
