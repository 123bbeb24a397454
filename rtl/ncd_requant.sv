module ncd_requant (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic [15:0] mult,
  input  logic [4:0]  round_shift,
  input  logic [4:0]  shift,
  input  logic        wide,
  output logic [15:0] result
);

  logic signed [31:0] accumulator_q;
  logic signed [35:0] partial [4];
  logic signed [39:0] sum_low;
  logic signed [39:0] sum_high;
  logic signed [47:0] product;
  logic [39:0]        round;

  // stage 1
  always_ff @(posedge clk) begin
    accumulator_q <= accumulator;
  end

  // stage 2: one partial product per multiplier nibble, the top nibble signed
  for (genvar i = 0; i < 3; i++) begin : gen_partial
    always_ff @(posedge clk) begin
      partial[i] <= 36'(accumulator_q) * 36'($signed({1'b0, mult[4*i +: 4]}));
    end
  end

  always_ff @(posedge clk) begin
    partial[3] <= 36'(accumulator_q) * 36'($signed(mult[15:12]));
  end

  // stage 3: pairs, rounding constant folded into the low pair
  assign round = (round_shift == 5'd0) ? 40'd0 : (40'd1 << (round_shift - 5'd1));

  always_ff @(posedge clk) begin
    sum_low <= 40'(partial[0]) + (40'(partial[1]) <<< 4) + $signed(round);
    sum_high <= 40'(partial[2]) + (40'(partial[3]) <<< 4);
  end

  // stage 4
  always_ff @(posedge clk) begin
    product <= 48'(sum_low) + (48'(sum_high) <<< 8);
  end

  // stage 5: only the low half and a fit flag reach the saturation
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

  // stage 6: saturate to int8 or int16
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
