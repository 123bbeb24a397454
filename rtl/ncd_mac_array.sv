module ncd_mac_array #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic [LANES*8-1:0]   weight_group,
  input  logic [LANES-1:0]     act_group,
  output logic                 drain_valid,
  output logic [3:0][31:0]     drain_data
);

  localparam int GROUPS = LANES / 8;
  localparam int CHAIN = LANES / 4;
  localparam int POSITION_BITS = $clog2(CHAIN);

  // flags at edges 1 to 3, shared
  logic [3:1] valid_shared;
  logic [3:1] first_shared;
  logic [3:1] last_shared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_shared <= '0;
      first_shared <= '0;
      last_shared <= '0;
    end else begin
      valid_shared <= {valid_shared[2:1], issue_valid};
      first_shared <= {first_shared[2:1], issue_first};
      last_shared <= {last_shared[2:1], issue_last};
    end
  end

  // flags at edges 4 to 9, one set per group
  logic [GROUPS-1:0] valid_4;
  logic [GROUPS-1:0] valid_5;
  logic [GROUPS-1:0] valid_6;
  logic [GROUPS-1:0] valid_7;
  logic [GROUPS-1:0] valid_8;
  logic [GROUPS-1:0] valid_9;
  logic [GROUPS-1:0] first_4;
  logic [GROUPS-1:0] first_5;
  logic [GROUPS-1:0] first_6;
  logic [GROUPS-1:0] first_7;
  logic [GROUPS-1:0] last_4;
  logic [GROUPS-1:0] last_5;
  logic [GROUPS-1:0] last_6;
  logic [GROUPS-1:0] last_7;
  logic [GROUPS-1:0] last_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= '0;
      valid_5 <= '0;
      valid_6 <= '0;
      valid_7 <= '0;
      valid_8 <= '0;
      valid_9 <= '0;
      first_4 <= '0;
      first_5 <= '0;
      first_6 <= '0;
      first_7 <= '0;
      last_4 <= '0;
      last_5 <= '0;
      last_6 <= '0;
      last_7 <= '0;
      last_8 <= '0;
    end else begin
      valid_4 <= {GROUPS{valid_shared[3]}};
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      first_4 <= {GROUPS{first_shared[3]}};
      first_5 <= first_4;
      first_6 <= first_5;
      first_7 <= first_6;
      last_4 <= {GROUPS{last_shared[3]}};
      last_5 <= last_4;
      last_6 <= last_5;
      last_7 <= last_6;
      last_8 <= last_7 & valid_7;
    end
  end

  // drain control: loads at edge 10, position 0 leaves first
  logic                     drain_load;
  logic [POSITION_BITS-1:0] drain_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_load <= 1'b0;
      drain_valid <= 1'b0;
      drain_position <= '0;
    end else begin
      drain_load <= last_8[0];
      if (drain_load) begin
        drain_valid <= 1'b1;
        drain_position <= '0;
      end else if (drain_valid) begin
        if (drain_position == POSITION_BITS'(CHAIN - 1)) begin
          drain_valid <= 1'b0;
        end
        drain_position <= drain_position + 1'b1;
      end
    end
  end

  // clock gates, one per group
  // the enable of each stage is the flag registered one edge before that stage loads
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    assign group_enable[g] = valid_4[g] | valid_5[g] | valid_6[g] | valid_7[g] | valid_8[g] | valid_9[g] | drain_valid;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (group_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (group_clk[g])
    );
  end

  // lanes
  logic [31:0] lane_drain [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int GROUP = l / 8;
    localparam int POSITION = l % CHAIN;
    logic [31:0] drain_in;

    if (POSITION == CHAIN - 1) begin : gen_tail
      assign drain_in = '0;
    end else begin : gen_link
      assign drain_in = lane_drain[l + 1];
    end

    ncd_mac_lane u_lane (
      .clk       (group_clk[GROUP]),
      .weight    (weight_group[8*l +: 8]),
      .activation(act_group[8*GROUP +: 8]),
      .first     (first_7[GROUP]),
      .last      (last_8[GROUP]),
      .drain_in  (drain_in),
      .drain_out (lane_drain[l])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : gen_chain
    assign drain_data[k] = lane_drain[k * CHAIN];
  end

endmodule
