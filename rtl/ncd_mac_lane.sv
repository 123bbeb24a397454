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

  // multiply, split on the weight nibbles
  always_ff @(posedge clk) begin
    partial_low <= 12'(activation_q) * 12'($signed({1'b0, weight_q[3:0]}));
    partial_high <= 12'(activation_q) * 12'($signed(weight_q[7:4]));
  end

  always_ff @(posedge clk) begin
    product <= (16'(partial_high) <<< 4) + 16'(partial_low);
    first_q <= first;
  end

  // accumulate, the first column loads
  always_ff @(posedge clk) begin
    accumulator <= (first_q ? 32'd0 : accumulator) + 32'(product);
    last_q <= last;
  end

  // drain chain
  always_ff @(posedge clk) begin
    drain_out <= last_q ? accumulator : drain_in;
  end

endmodule
