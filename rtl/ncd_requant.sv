module ncd_requant (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic [15:0] mult,
  input  logic [30:0] round,
  input  logic [4:0]  shift,
  input  logic        wide,
  output logic [15:0] result
);

  logic signed [31:0] accumulator_q;
  logic [15:0]        mult_low_q;
  logic [15:0]        mult_high_q;
  logic signed [20:0] partial_low [4];
  logic signed [19:0] partial_high [4];
  logic signed [24:0] pair_low [2];
  logic signed [23:0] pair_high [2];
  logic signed [32:0] sum_low;
  logic signed [31:0] sum_high;
  logic signed [47:0] product;

  // stage 1, one multiplier copy per accumulator half to keep the digit fanout local
  always_ff @(posedge clk) begin
    accumulator_q <= accumulator;
    mult_low_q <= mult;
    mult_high_q <= mult;
  end

  // stage 2: each accumulator half times each multiplier nibble, the top nibble signed
  for (genvar i = 0; i < 4; i++) begin : gen_partial
    logic signed [4:0] digit_low;
    logic signed [4:0] digit_high;

    if (i < 3) begin : gen_unsigned_digit
      assign digit_low = $signed({1'b0, mult_low_q[4*i +: 4]});
      assign digit_high = $signed({1'b0, mult_high_q[4*i +: 4]});
    end else begin : gen_signed_digit
      assign digit_low = 5'($signed(mult_low_q[15:12]));
      assign digit_high = 5'($signed(mult_high_q[15:12]));
    end

    always_ff @(posedge clk) begin
      partial_low[i] <= 21'($signed({1'b0, accumulator_q[15:0]})) * 21'(digit_low);
      partial_high[i] <= 20'($signed(accumulator_q[31:16])) * 20'(digit_high);
    end
  end

  // stage 3: nibble pairs, one multiplier byte each
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      pair_low[j] <= 25'(partial_low[2*j]) + (25'(partial_low[2*j + 1]) <<< 4);
      pair_high[j] <= 24'(partial_high[2*j]) + (24'(partial_high[2*j + 1]) <<< 4);
    end
  end

  // stage 4: each half times the whole multiplier, rounding constant folded into the low half
  always_ff @(posedge clk) begin
    sum_low <= 33'(pair_low[0]) + (33'(pair_low[1]) <<< 8) + $signed({2'b00, round});
    sum_high <= 32'(pair_high[0]) + (32'(pair_high[1]) <<< 8);
  end

  // stage 5
  always_ff @(posedge clk) begin
    product <= 48'(sum_low) + (48'(sum_high) <<< 16);
  end

  // stage 6: only the low half and a fit flag reach the saturation
  logic signed [47:0] shifted;
  logic [15:0]        shifted_low;
  logic               shifted_sign;
  logic               shifted_fits;

  assign shifted = product >>> shift;

  always_ff @(posedge clk) begin
    shifted_low <= shifted[15:0];
    shifted_sign <= product[47];
    shifted_fits <= (&shifted[47:15]) | ~|shifted[47:15];
  end

  // stage 7: saturate to int8 or int16
  logic narrow_fits;

  assign narrow_fits = shifted_fits & ((&shifted_low[15:7]) | ~|shifted_low[15:7]);

  always_ff @(posedge clk) begin
    if (wide) begin
      if (shifted_fits) begin
        result <= shifted_low;
      end else begin
        result <= shifted_sign ? 16'h8000 : 16'h7fff;
      end
    end else begin
      if (narrow_fits) begin
        result <= {{8{shifted_low[7]}}, shifted_low[7:0]};
      end else begin
        result <= shifted_sign ? 16'hff80 : 16'h007f;
      end
    end
  end

endmodule
