module ncd_mac_lane (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] drain_in,
  output logic [31:0] drain_out
);

  logic signed [7:0]  weight_q;
  logic signed [7:0]  activation_q;
  logic signed [9:0]  partial_digit [4];
  logic signed [11:0] partial_low;
  logic signed [11:0] partial_high;
  logic signed [15:0] product;
  logic               first_q;
  logic               last_q;
  logic [31:0]        accumulator;

  // operands
  always_ff @(posedge clk) begin
    weight_q <= weight;
    activation_q <= activation;
  end

  // multiply, one partial per weight bit pair, the top pair signed
  always_ff @(posedge clk) begin
    partial_digit[0] <= 10'(activation_q) * 10'($signed({1'b0, weight_q[1:0]}));
    partial_digit[1] <= 10'(activation_q) * 10'($signed({1'b0, weight_q[3:2]}));
    partial_digit[2] <= 10'(activation_q) * 10'($signed({1'b0, weight_q[5:4]}));
    partial_digit[3] <= 10'(activation_q) * 10'($signed(weight_q[7:6]));
  end

  // weight nibbles
  always_ff @(posedge clk) begin
    partial_low <= 12'(partial_digit[0]) + (12'(partial_digit[1]) <<< 2);
    partial_high <= 12'(partial_digit[2]) + (12'(partial_digit[3]) <<< 2);
  end

  always_ff @(posedge clk) begin
    product <= (16'(partial_high) <<< 4) + 16'(partial_low);
    first_q <= first;
  end

  // accumulate, the first column loads
  // the upper half is selected by the lower carry and the product sign, so the loop holds
  // a 16-bit add and a mux instead of a 32-bit add behind a sign-extension fanout
  logic [15:0] base_low;
  logic [15:0] base_high;
  logic [16:0] sum_low;
  logic [15:0] high_up;
  logic [15:0] high_down;
  logic [15:0] sum_high;

  assign base_low = first_q ? 16'd0 : accumulator[15:0];
  assign base_high = first_q ? 16'd0 : accumulator[31:16];
  assign sum_low = {1'b0, base_low} + {1'b0, product};
  assign high_up = base_high + 16'd1;
  assign high_down = base_high - 16'd1;

  always_comb begin
    unique case ({sum_low[16], product[15]})
      2'b10: sum_high = high_up;
      2'b01: sum_high = high_down;
      default: sum_high = base_high;
    endcase
  end

  always_ff @(posedge clk) begin
    accumulator <= {sum_high, sum_low[15:0]};
    last_q <= last;
  end

  // drain chain
  always_ff @(posedge clk) begin
    drain_out <= last_q ? accumulator : drain_in;
  end

endmodule
